Power window
============

Releases 1.0 to 1.2 judged power and static IR drop on the activity of the
whole workload run: the bypass phase, the rename stall and the bank phase.
The specification's power is full-drain power, which the Design plan
(sections Verification and IR drop budget) puts in the bank phase, where
every bank is read and written in every cycle. The bench bounds that phase
with ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, and the
specification's limits of both grades now give sign-off's power check that
window (``[power] from_ns = "power_from_ns"``, ``to_ns = "power_to_ns"``).
This record judges the three released configurations again under it, on
their databases as rebuilt by the record run of release 1.3 (run record
Release 1.3), and keeps the whole-run average as a figure of its own.

Runs
----

The released databases of release 1.0 (``build/pnr/final``), release 1.1
(``build/eco/final``) and the 1.0 GHz grade of release 1.2
(``build/g1000/eco/final``) come from the record run of release 1.3, on a
clean checkout of commit 5621251, which builds each grade's release before
its ECO. Each configuration was judged with ``--record`` in a clean
checkout of the same commit with a copy of those folders, each run with its
own ``--out``:

=====================  ==============================  =====================  =========
Configuration          Database                        Checks run             Time
=====================  ==============================  =====================  =========
``uoq`` (1.0)          ``build/pnr/final``             power, ir              13 min 48 s
``uoq-eco`` (1.1)      ``build/eco/final``             power, ir              11 min 59 s
``uoq-1000`` (1.2)     ``build/g1000/eco/final``       power, ir              10 min 50 s
=====================  ==============================  =====================  =========

Each ran ``signoff run signoff/NAME.toml --record --only power,ir -j 2``,
which renews only the figures of those checks in ``runs/signoff.csv``.
Only the power and IR checks read the window; every other check reads the
same database and constraints as at its release and was not run again.
Whole runs of all three were started first, beside the record run of
release 1.3, and none finished: two were killed when the machine ran out
of memory, and the others were stopped to leave room for the record and
release runs.
Each had passed every check that it reached (release 1.1: lock, rebuilt,
design, structure, frozen, lvs, crossings; release 1.0 and the grade
likewise up to their timing checks), and none of those reads the window.

Verdicts: power 4 of 4 and ir 2 of 2 items passed in each, so the three
released configurations meet the specification's limits at full drain.
Sign-off reports::

    uoq:      PASS  power  4 of 4 items passed, 569 s
                    note: activity is counted from 634.4 to 1346.1 ns of the run's 1459.5
              PASS  ir     2 of 2 items passed, 822 s
              figures: power_mw=74.885
    uoq-eco:  PASS  power  4 of 4 items passed, 464 s
                    note: activity is counted from 634.4 to 1346.1 ns of the run's 1459.5
              PASS  ir     2 of 2 items passed, 711 s
              figures: power_mw=74.931
    uoq-1000: PASS  power  4 of 4 items passed, 433 s
                    note: activity is counted from 574.5 to 1214.5 ns of the run's 1316.5
              PASS  ir     2 of 2 items passed, 645 s
              figures: power_mw=82.486

The whole-run averages come from sign-off's power check alone, in the
measurement configuration ``signoff/uoq_average_power.toml``: those of
release 1.1 and the grade from ``make signoff``'s own measurement in the
record run, that of release 1.0 from ``make average-released-1.0`` (the
same command, made before it had a target) on the same database.

The measurement configuration includes the common settings and the
register-file model but not the specification's limits, because the
limits now set the window and an included key cannot be overridden. It
runs only the power check and judges nothing.

Power by group
--------------

Made by ``scripts/power_table.py`` from each run's ``report.json``. The
whole-run rows have no IR drop, since the measurement runs only power;
the drop that releases 1.0 to 1.2 were signed off with on the whole run
is given below the table.

::

    =========  ==========  ========  ========  =============  ================  ========  ==========  ==========  ==========
    Database   Window      Total mW  Clock mW  Sequential mW  Combinational mW  Macro mW  Leakage mW  VDD drop %  VSS drop %
    =========  ==========  ========  ========  =============  ================  ========  ==========  ==========  ==========
    1.0        whole run   72.11     3.64      10.21          13.21             45.06     1.21        not run     not run
    1.0        bank phase  74.89     3.89      11.01          14.62             45.36     1.21        1.932       1.910
    1.1        whole run   72.16     3.64      10.21          13.25             45.06     1.21        not run     not run
    1.1        bank phase  74.93     3.89      11.01          14.67             45.36     1.21        1.932       1.911
    1.2 grade  whole run   79.56     4.17      11.02          14.47             49.90     1.22        not run     not run
    1.2 grade  bank phase  82.49     4.45      11.90          15.95             50.19     1.22        2.082       1.954
    =========  ==========  ========  ========  =============  ================  ========  ==========  ==========  ==========

The groups add up to the total; leakage is counted within them and given
apart. Over the bank phase the register files draw almost what they draw
over the whole run (45.36 against 45.06 mW at 900 MHz), since their
clock pins take every edge in every phase; the rest of the block draws
about 2.5 mW (900 MHz) and 2.6 mW (1.0 GHz) more, because the queue moves
eight micro-ops a cycle through the banks in that phase.

Releases 1.0 and 1.1 were signed off with a static drop of 1.89% on VDD
and 1.87% on VSS over the whole run, and the 1.0 GHz grade with 2.01% and
1.93% (run records Release 1.0, Hold ECO of release 1.1 and 1.0 GHz grade,
first layout). At full drain the drop is 1.93% and 1.91% (1.0 and 1.1)
and 2.08% and 1.95% (the grade), against 2.4%. The bank phase of the
1.0 GHz grade is 640 ns long (574.5 to 1214.5 ns) and that of 900 MHz
711.7 ns (634.4 to 1346.1 ns), about 640 cycles in each.

Released configurations at full drain
-------------------------------------

None fails, in the power and IR runs above and in the full runs below. Full-drain power is 3.8% (1.0 and 1.1) and 3.7% (the grade)
above the whole-run average, and the drop stays at least 0.31 points
under the limit. The figures equal the full-drain power that the plan of
release 1.3 named (74.93 and 82.49 mW), which came from earlier trial
runs on the same rebuilt databases. Release 1.3's ECO configurations
bound their full-drain power to 1.02 times these: 76.42 mW at 900 MHz and
84.13 mW at 1.0 GHz.

The whole-run average of release 1.0 (72.110 mW) and of release 1.1
(72.155 mW) and the grade (79.561 mW) equal the power that each was
signed off with (``runs/signoff.csv`` before this record: 72.1101,
72.1551 and 79.5613 mW), which shows that the measurement configuration
measures as the released configurations did and that the rebuilt
databases draw what the released ones drew.

Full sign-off runs under the window
-----------------------------------

After the release run of release 1.3 (run record Release 1.3), each of
the three released configurations was judged in full, under the window,
on the databases that the release run rebuilt from commit 217e8c3 (the
same final DEFs as the record run's by sha256), on the otherwise idle
machine: ``signoff run signoff/NAME.toml -j 4`` side by side, each with
its own ``--out``, without ``--record``, so that the record check compared
every figure with ``runs/signoff.csv`` as written by the power and IR
runs above. Each ran in 46 to 48 minutes::

    uoq:      SIGNOFF PASS uoq: 30 passed; not applicable: frozen, antenna, levels, faults
              figures: ... power_mw=74.885 period_ns=1.111 setup_slack_ns=0.1056 hold_slack_ns=0.001969 ...
    uoq-eco:  SIGNOFF PASS uoq-eco: 31 passed; not applicable: antenna, levels, faults
              figures: ... power_mw=74.931 period_ns=1.111 setup_slack_ns=0.10559 hold_slack_ns=0.011014 ...
    uoq-1000: SIGNOFF PASS uoq-1000: 31 passed; not applicable: antenna, levels, faults
              figures: ... power_mw=82.486 period_ns=1 setup_slack_ns=0.097417 hold_slack_ns=0.011028 ...

Power, macro power and the drop of each rail equal the table above to the
digits given (ir: 1.9323% and 1.9104% for release 1.0, 1.9324% and
1.9107% for 1.1, 2.0819% and 1.954% for the grade), and every other check
passed as at each release, with ``record`` 19 of 19 in each. Releases
1.0, 1.1 and the 1.0 GHz grade of release 1.2 therefore stand signed off
under the specification's full-drain window, with no change to their
databases.
