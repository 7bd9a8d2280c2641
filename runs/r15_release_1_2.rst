Release 1.2
===========

Release 1.2 holds two speed grades of the block: the 900 MHz grade, which
is release 1.1 rebuilt unchanged, and the 1.0 GHz grade of run record
1.0 GHz grade, first layout, in the same outline and pins. ``make
signoff`` builds both from a clean checkout side by side, then signs off
release 1.1 on ``signoff/uoq_eco.toml`` and the grade on
``signoff/uoq_1000.toml``, each with seven jobs, and runs the own checks on
each grade's final netlist.

.. image:: r14_layout.png

The 1.0 GHz grade's routed block, drawn from its final DEF, which equals
that of the first layout byte for byte.

Runs
----

=======  ===========  ==================================================  ======  =======
Commit   Flags        Verdicts                                            Status  Time
=======  ===========  ==================================================  ======  =======
234ffa9  --record     stopped: the grade was laid out from the 900 MHz    killed  17 min
                      netlist, and ``rebuilt`` failed on its chain file
dcb9287  --record     SIGNOFF PASS uoq-eco (30), SIGNOFF PASS uoq-1000     0       99 min
                      (30), own checks pass on both
e5f268d  --release    SIGNOFF PASS uoq-eco (31), SIGNOFF PASS uoq-1000     0       101 min
                      (31), record 19 of 19 in each, own checks pass on
                      both
=======  ===========  ==================================================  ======  =======

The first record run started the grade's make from the make of the 900 MHz
grade. The netlist was exported with a conditional assignment, so the
grade's make kept the 900 MHz netlist from its environment, and laid it out
under the grade's constraints. Sign-off's ``rebuilt`` check found the
grade's chain file different from the committed one. The run was stopped,
and commit dcb9287 sets the netlist and constraints of a grade by plain
assignment. In the second run the grade's synthesis, placement and final
layout equal those of the working build byte for byte.

The release run of commit e5f268d, which adds only ``runs/signoff.csv``
and documents to dcb9287, was made on a third clean checkout. Every final
database, DEF and netlist of both grades equals that of the record run byte
for byte, and ``record`` compared each grade's 19 main figures with
``runs/signoff.csv`` and passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uoq-eco: 31 passed; not applicable: antenna, levels, faults
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS uoq-1000: 31 passed; not applicable: antenna, levels, faults
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir
    make signoff 6059.49 s

Not applicable in the record runs: antenna (the kit has no antenna rules),
levels (no hardened block), faults (no project fault is listed) and record
(written, not compared). From the record run of commit dcb9287::

    PASS  frozen       6 of 6 items passed, 430 s
    PASS  slack        120 of 120 items passed, 1655 s
    PASS  bench        17 of 17 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 2017 s
    PASS  sdc          49 of 49 items passed, 4315 s
    figures: bench_uops_per_cycle=8 bench_empty_queue_latency_cycles=5 synth_cells=32831 cell_area_um2=6273.5
      wire_length_um=5.5198e+05 power_mw=79.561 period_ns=1 setup_slack_ns=0.097417 hold_slack_ns=0.011028
    SIGNOFF PASS uoq-1000: 30 passed; not applicable: antenna, levels, faults, record
    PASS check_slvt: SLVT share 2.01% of 46129 cells on build/g1000/eco/final.v (at most 28%)
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.734%
    PASS own checks: check-scan-shift check-reset-x check-mbist-gates check-slvt check-shift-ir

Release 1.0 and 1.1 rebuilt
---------------------------

Both clean builds (commits 234ffa9 and dcb9287) rebuilt the 900 MHz
databases unchanged. Against the clean build of release 1.1 (commit
eb6d039), whose 1.0 database equals release 1.0's:

- ``build/pnr/final`` (release 1.0): DEF, database and netlist equal byte
  for byte.
- ``build/eco/final`` (release 1.1): DEF, database and netlist equal byte
  for byte. The SPEF differs only in its ``*DATE`` line.
- Both GDS files differ only in the time stamps of the library and
  structure headers: with those set to zero, they are equal.

The release 1.1 figures of the record run equal those of its release run
(setup +105.6 ps, hold +11.0 ps, 72.155 mW, 1.887% drop).

Figures of the 1.0 GHz grade
----------------------------

.. list-table:: Worst slack by mode and corner (ps), record run
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, tap
     - +97.4
     - +221.1
     - +279.7
     - +29.6
     - +17.2
     - +11.0
   * - mbist
     - +117.7
     - +236.8
     - +280.9
     - +29.6
     - +17.2
     - +11.0
   * - shift (10 ns)
     - +4,644.5
     - +4,761.0
     - +4,819.1
     - +29.6
     - +17.2
     - +11.0

Power on the workload is 79.56 mW at TT (72.16 mW at 900 MHz), with a
static drop of 2.014% on VDD and 1.928% on VSS against 2.4%. The grade has
46,129 placed instances (96% of the estimate of about 48,000) on 50.5% of
the core, and 2.01% SLVT cells. The frozen check against the release 1.1
DEF found no change to pins, pin order, outline, M8, V8 or M9.

CI
--

``.ci/run`` passed on clean clones with an empty home folder: at commit
234ffa9 in 21 min 42 s while the first record run built both grades beside
it, and at commit dcb9287 in 43 min 10 s at lower priority beside the
record run's two sign-off runs. It was not timed on an idle machine in this
release. Its 900 MHz part took 12 min 12 s alone at release 1.1, and the
grade's part adds its synthesis, the flow through the chain stitch, the
rule check, equivalence and an early sign-off run.

Not run
-------

- ``make signoff_1_0`` and ``make signoff_1000`` alone were not run; their
  builds and checks are parts of ``make signoff``.
- ``make check-views`` ran on the working build of the grade (run record
  1.0 GHz grade, first layout), whose final database equals the release
  build's, and not inside ``make signoff``, which builds the views but does
  not check them.
