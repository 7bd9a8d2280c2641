Release 1.4
===========

This record is of the record and release runs of the first build of
release 1.4 (commits 3c0c2ee and a5a4a5c). The ECO of commit ffb773d
replaced that build, and its own record and release runs are in the run
record Release 1.4 second build; the figures below stand for the first
build only.

Release 1.4 adds the spare-cell clusters to each grade's release 1.3
database (run record Release 1.4 spare cells). ``make signoff`` builds
each grade's release, its clock-gating ECO and then its spares, side by
side, and judges the spare database by its sign-off configuration
(``signoff/uoq_sp.toml``, ``signoff/uoq_sp_1000.toml``) beside the own
checks on its netlist, the spare reach, its equivalence with the patched
RTL (``make sp_equiv``), ``make check-views`` on its views and the
average power of release 1.3 and release 1.4 with its own check.

.. image:: layout.png

The 900 MHz spare layout of the record run, with the spares in red, drawn
by ``make sp_picture`` (README picture). The 1.0 GHz grade is in
``r19_layout_1000.png``.

Runs
----

=======================  =======  ==========================================  ==========================================
Run                      Commit   Command                                     Result
=======================  =======  ==========================================  ==========================================
record run               3c0c2ee  ``make signoff SIGNOFF_FLAGS=--record``     SIGNOFF PASS on both spare configurations,
                                                                              30 checks each; own checks, spare reach,
                                                                              equivalence, views and average power pass
                                                                              on both grades; make exit 1 from a views
                                                                              folder race (below); 64 min 45 s
release run              a5a4a5c  ``make signoff SIGNOFF_FLAGS=--release``    SIGNOFF PASS on both spare configurations,
                                                                              31 checks each with record 19 of 19; own
                                                                              checks, spare reach, equivalence, views
                                                                              and average power pass on both grades;
                                                                              exit 0 after 69 min 40 s
CI                       3c0c2ee  ``.ci/run``                                 pass, 9 min 54 s at lowest priority
                                                                              beside the record run's build phase
CI                       717ed21  ``.ci/run``                                 pass, 11 min 28 s on the idle machine
=======================  =======  ==========================================  ==========================================

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
3c0c2ee, with ``build`` linked to an empty folder. Both grades' releases,
clock-gating ECOs and spare ECOs, with GDS and views, were built in
16 minutes, and the two sign-off runs took most of the rest. The hold
rounds ran once each, six runs in all: release 1.1 and the 1.2 grade,
the two clock-gating ECOs and the two spare ECOs. The second make that
writes the 900 MHz ECO's views no longer reruns the hold rounds of
release 1.1 and of that ECO, since the views take their constraint stem
from ``VIEW_SDC_STEM`` (README open item of release 1.3).

The make ended with exit 1 although every check passed. The views make of
the 1.0 GHz spare database ran its jobs in parallel, and the abstract's
session wrote ``build/g1000/sp/views/uoq.lef`` before any copy had made
the folder::

    [ERROR ORD-0005] Cannot write build/g1000/sp/views/uoq.lef: No such file or directory (os error 2)
    make[3]: *** [Makefile:283: build/g1000/sp/views/uoq.lef] Error 1

The judging phase wrote the views again (``make sp_check_views`` builds
them first), and they passed. Commit f420e93 has each view session make
the folder first; the layouts do not change.

- **900 MHz.** ``SIGNOFF PASS uoq-sp: 30 passed; not applicable:
  antenna, levels, faults, record``.
- **1.0 GHz.** ``SIGNOFF PASS uoq-sp-1000: 30 passed; not applicable:
  antenna, levels, faults, record``.

Sign-off, in full, 900 MHz (``signoff/uoq_sp.toml``), the same counts at
1.0 GHz but goals 8 of 8::

    PASS  lock           2 of 2      PASS  drc            3 of 3
    PASS  design        14 of 14     PASS  lvs            7 of 7
    PASS  bench         17 of 17     PASS  corners       20 of 20
    PASS  coverage       3 of 3      PASS  parasitics     3 of 3
    PASS  mutants        2 of 2      PASS  slack        117 of 117
    PASS  gatesim       24 of 24     PASS  clocks        55 of 55
    PASS  size           2 of 2      PASS  electrical    31 of 31
    PASS  equiv          6 of 6      PASS  sdc          49 of 49
    PASS  rtl            6 of 6      PASS  constrained  40 of 40
    PASS  structure      7 of 7      PASS  exceptions    3 of 3
    PASS  crossings     16 of 16     PASS  rebuilt        3 of 3
    PASS  frozen        10 of 10     N/A   levels
    PASS  placement      4 of 4      PASS  goals          7 of 7
    PASS  macros         7 of 7      N/A   faults
    PASS  grid           7 of 7      N/A   record
    PASS  routing        6 of 6      N/A   antenna
    PASS  power          4 of 4
    PASS  ir             2 of 2

Excerpts of the 900 MHz report::

    frozen    netlist: 0 changes; note: netlist: frozen.except allows 1050 changes
              clock_tree: 0 changes; note: clock_tree: frozen.except allows 46 changes
    goals     hold_slack_ns 0.011035 (at least 0.01); setup_slack_ns 0.089664 (at least 0)
              power_mw 74.839 (at most 75.5)
    ir        drop/VDD 1.8811 % (at most 2.4); drop/VSS 1.9137 % (at most 2.4)
    clocks    slew/func/TT 42.692 ps (at most 60), u_queue.u_window.g_place[13].payload_q[25]$_DFF_P_/CLK
    rebuilt   the committed spare list equals the built one

The 1.0 GHz report gives hold 0.011057 ns, setup 0.094865 ns, 82.391 mW,
drop 2.0027% (VDD) and 1.9519% (VSS), and its worst clock-pin slew at TT
is 35.658 ps on ``spare_27_SDFH_0/CLK``. Its frozen check allows 1,028
changes.

Beside the sign-off runs, each grade's checks::

    PASS check_spare_reach: 45343 cells, 56 clusters (46 full, 10 channel), farthest cell rebuffer1539 at 123.876, 36.315 is 19.575 um from cluster 17
    PASS check_spare_reach: 46188 cells, 56 clusters (46 full, 10 channel), farthest cell hold14137 at 42.714, 0.675 is 18.819 um from cluster 01
    PASS check_slvt: SLVT share 1.25% of 46307 cells on build/sp/final.v (at most 28%)
    PASS check_slvt: SLVT share 1.97% of 47152 cells on build/g1000/sp/final.v (at most 28%)
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.736%
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.734%
    PASS check_views: files abstract liberty sdc scan agree with the layout
    PASS check_average_power: uoq-average-sp-900 51.87 mW against uoq-average-cg-900 51.79 mW, -0.2% lower, limit 52.31 mW (at most 52.31 mW and 1.01 of the released)
    PASS check_average_power: uoq-average-sp-1000 56.93 mW against uoq-average-cg-1000 56.84 mW, -0.2% lower, limit 57.40 mW (at most 57.41 mW and 1.01 of the released)
    PASS grade 900 checks: own checks, spare reach, equivalence with the patched RTL, views, average power
    PASS grade 1000 checks: own checks, spare reach, equivalence with the patched RTL, views, average power

The average-power check prints the change as a saving, so an increase
reads as a negative figure lower. The equivalence of each spare netlist
with the patched RTL ended ``Verdict: EQUIVALENT (exit 0)`` with
``scan_en`` held at 0.

The mutant check caught 30 of 30 mutants and 20 of 20 controls in both
grades, with 3 and 1 others proved equivalent by the check itself. In
release 1.3's release run the check proved 2 and 0 and left survivors 29
and 90 (96.7% and 95% at 900 MHz). The patched RTL and the bench are the
same in both releases, and the three survivors of releases 1.0 to 1.3
are the ones that ``make mutant-proofs`` proves equivalent.

Databases
---------

The final DEFs of the record run, by sha256, against the working build of
the same commit, the release run of release 1.3 and the release run of
release 1.4:

=============================  ================  ==========================================
DEF                            sha256 (start)    Same as
=============================  ================  ==========================================
``build/pnr/final.def``        170f1b3caf021adf  working build; release runs of 1.3 and 1.4
``build/eco/final.def``        23ad9d67f1432da4  working build; release runs of 1.3 and 1.4
``build/cg/final.def``         e17f7ebbc26c84f4  working build; release runs of 1.3 and 1.4
``build/sp/final.def``         72d02966b114529e  working build; release run of 1.4
``build/g1000/pnr/final.def``  6988713b9b292b46  working build; release runs of 1.3 and 1.4
``build/g1000/eco/final.def``  f41b28d9c38e8008  working build; release runs of 1.3 and 1.4
``build/g1000/cg/final.def``   6f9a005c5a29c70d  working build; release runs of 1.3 and 1.4
``build/g1000/sp/final.def``   8a78bf7b4638ce80  working build; release run of 1.4
=============================  ================  ==========================================

The final DEFs of releases 1.0 to 1.3 are unchanged by the mend of the
views' constraint stem.

Release run
-----------

``time make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit a5a4a5c, with ``build`` linked to an empty folder, on an otherwise
idle machine: exit code 0 after 69 min 40 s. Commit a5a4a5c adds the
views folder mend and the record run's ``runs/signoff.csv`` to 3c0c2ee.
The build phase ran every hold round once and wrote every view without an
error. Every final DEF equals the record run's by sha256 (table above),
and the built spare lists equal the committed ones.

- **900 MHz.** ``SIGNOFF PASS uoq-sp: 31 passed; not applicable:
  antenna, levels, faults``.
- **1.0 GHz.** ``SIGNOFF PASS uoq-sp-1000: 31 passed; not applicable:
  antenna, levels, faults``.

The record check compared each figure with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Every other figure of both reports equals the record run's but the
simulator's run time and the control mutants. The mutant check caught 30
of 30 mutants in both grades and 19 of 20 controls, and left survivor 90
of the controls (``u_queue.u_rename_output.clear`` stuck at 0 in the
window's head index), one of the three that ``make mutant-proofs`` proves
equivalent. The 1.0 GHz report also notes ``all: set aside by rule,
without proof, and redrawn: 29. Each changes only a RAM's idle pins,
unused reads or order of words, or scan mode``.

Beside the sign-off runs::

    PASS check_spare_reach: 45343 cells, 56 clusters (46 full, 10 channel), farthest cell rebuffer1539 at 123.876, 36.315 is 19.575 um from cluster 17
    PASS check_spare_reach: 46188 cells, 56 clusters (46 full, 10 channel), farthest cell hold14137 at 42.714, 0.675 is 18.819 um from cluster 01
    PASS check_average_power: uoq-average-sp-900 51.87 mW against uoq-average-cg-900 51.79 mW, -0.2% lower, limit 52.31 mW (at most 52.31 mW and 1.01 of the released)
    PASS check_average_power: uoq-average-sp-1000 56.93 mW against uoq-average-cg-1000 56.84 mW, -0.2% lower, limit 57.40 mW (at most 57.41 mW and 1.01 of the released)
    PASS grade 900 checks: own checks, spare reach, equivalence with the patched RTL, views, average power
    PASS grade 1000 checks: own checks, spare reach, equivalence with the patched RTL, views, average power

CI
--

``.ci/run`` on a clean clone of commit 717ed21 with ``HOME`` set to an
empty folder, after the release run, on the idle machine: pass in
687.5 s (11 min 28 s). An earlier run at commit 3c0c2ee at lowest
priority beside the record run's build phase passed in 593.9 s. CI runs
``signoff/uoq_cg.toml --only design,bench`` on the patched RTL and model,
which release 1.4 shares, and builds no ECO layout.

Not run
-------

- No chip-level timing with the spare views, and no metal-only change was
  made with the spares.
- ``make signoff_1_3``, ``make signoff_1_2`` and ``make signoff_1_0`` were
  not run again; ``make signoff`` rebuilt releases 1.0 to 1.3 on the way,
  and their final DEFs equal those of the release run of release 1.3.
