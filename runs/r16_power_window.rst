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

RUNS_TABLE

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

POWER_TABLE

IR_TEXT

Released configurations at full drain
-------------------------------------

VERDICT_TEXT
