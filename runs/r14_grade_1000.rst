1.0 GHz grade, first layout
===========================

The first attempt of the grade follows the choice in the run record
Release 1.1 timed at 1.0 GHz: the flow's scripts and settings of the
900 MHz grade, with only the grade's constraints, from synthesis on
(``make GRADE=1000 synth route hold_eco hold_eco_gds grade_views``). The
floorplan, macro places, grid and clock tree settings are those of release
1.1, and the RTL is the frozen RTL. ``flow/grade_1000.mk`` holds no flow
setting that differs from the 900 MHz grade, only the grade's folders and
constraints. It closed at the first attempt.

.. image:: r14_layout.png

Flow
----

Synthesis met the 1.000 ns clock with 15.4 ps to spare by its own estimate,
at 32,840 cells (900 MHz: 32,798) and 1.1% SLVT. Worst slack of the flow's
timer in the ``func`` mode, setup at SS and hold at FF, each corner alone:

==========================  ===============  ==============
Stage                       Setup SS (ps)    Hold FF (ps)
==========================  ===============  ==============
detailed placement, ideal   +96.9            +10.0
clock tree                  +95.8            +10.0
global route                +28.7            +7.7
detailed route              +65.1            +7.0
hold rounds, every mode     +52.7 (mbist)    +11.05
==========================  ===============  ==============

Global routing left 3,439 tracks over the 25% reserve on 3,296 gcell
edges, all with free tracks, against 4,152 on 3,531 edges in release 1.1.
Detailed routing ended with no violation. The hold rounds of the release
1.1 ECO then ran on the finished database with the grade's constraints, FF
first, then TT and SS, each over the five modes. One round at FF ``func``
added 111 hold buffers, and every later scenario was already above 11 ps.

The first hold run started in a folder that still held the files of an
interrupted run on an earlier layout. A round that repairs nothing writes
no database, so the driver took the stale database of that round as its
result, and its chains no longer matched the chain file. ``make
check-views`` found it (every chain parted from the chain file at its first
flop), while the scan shift simulation passed, because it judges only each
chain's length and inversion. The driver now clears every round file when
it starts (``eco/hold_rounds.py``), and the weakness of the shift check is
listed in the test notes. All figures below are from the run after the fix.

Sign-off
--------

``signoff run signoff/uoq_1000.toml`` on the grade's final layout, with
every group but the bench, coverage, mutants and the constraint audit
(``clocks``, ``sdc``, ``constrained``, ``exceptions``), gave 22 checks
passed. ``goals`` could not judge the bench figures that this selection
leaves out, and its other three goals passed. The full run, all checks,
is the release 1.2 record run.

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        120 of 120 items passed
    PASS  electrical   31 of 31 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=79.561 period_ns=1 setup_slack_ns=0.097417 hold_slack_ns=0.011028

.. list-table:: Worst slack by mode and corner (ps), sign-off timing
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

By class (``scripts/slack_table.py``), the worst setup slack at SS is now
+97.4 ps at the decode inputs, +117.7 ps at other registers, +145.5 ps in
the window and compactor and +150.4 ps at the macro inputs, which missed by
36.4 ps on the release 1.1 layout. No setup endpoint is under +50 ps. At FF
the worst hold slacks are 11.0 ps on scan shift paths and 15.9 to 23.8 ps
at the ports.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1, 900 MHz
     - 1.0 GHz grade
   * - placed instances
     - 45,280
     - 46,129 (96% of the estimate of about 48,000)
   * - cell area
     - 6,169.7 um2
     - 6,273.5 um2
   * - wire length
     - 585.9 mm
     - 552.0 mm
   * - power on the workload, TT
     - 72.16 mW
     - 79.56 mW (+10.3%)
   * - static IR drop
     - 1.89% VDD, 1.87% VSS
     - 2.01% VDD, 1.93% VSS
   * - IR at 1.25 times shift power
     - 0.69% VDD, 0.74% VSS
     - 0.69% VDD, 0.73% VSS
   * - SLVT share
     - 1.28%
     - 2.01%
   * - global route over reserve
     - 4,152 tracks
     - 3,439 tracks

The ``[frozen]`` check against the release 1.1 final DEF found no change
to pins, pin order, outline or the M8, V8 and M9 layers. Its other figures
count the rebuilt logic against the 900 MHz layout and are not judged (8,334
cells added, 7,485 removed, 20,720 resized).

Own checks and views
--------------------

``make GRADE=1000 own-checks`` on ``build/g1000/eco/final.v`` passed::

    PASS check_scan_shift: 24 chains of 289 to 290 flops shift as the chain file says (6940 flops, 15 lockup latches)
    PASS check_mbist: 3 runs of build/g1000/own/mbist.pat through the TAP on build/g1000/eco/final.v
    PASS check_slvt: SLVT share 2.01% of 46129 cells on build/g1000/eco/final.v (at most 28%)
    PASS check_shift_ir: both rails within 3%, worst rail VSS at 0.734%

The four-state reset check passed on the RTL and on the netlist. ``make
GRADE=1000 check-views VIEW_FROM=build/g1000/eco`` passed on the grade's
views. The models differ from the timer by up to 6.7 ps on the safe side
(``ren_ready`` hold at TT) and 3.5 ps on the other (``apb_pready`` late
clock-to-output at SS).

Not checked here
----------------

A full sign-off run was also made on the layout whose hold rounds had
taken the stale database (an earlier route of the grade, built while the
register file derates were still a placeholder of the 10% margin). It is
not counted for the grade's layout, but it read the grade's constraints as
they stand and ran the bench at 1.0 ns. It gave 30 checks passed,
``record`` failing for want of rows, and antenna, levels and faults not
applicable::

    PASS  bench        17 of 17 items passed
    PASS  exceptions   3 of 3 items passed, 4008 s
    PASS  clocks       55 of 55 items passed, 4008 s
    PASS  constrained  40 of 40 items passed, 4009 s
    PASS  sdc          49 of 49 items passed, 4020 s
    SIGNOFF FAIL uoq-1000 (not signed off): 30 passed; failed: record

The bench, coverage, mutants and the constraint audit on the grade's own
layout ran only in the release 1.2 runs.
