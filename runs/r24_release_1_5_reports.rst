Release 1.5 reports and the 900 MHz clock tree
==============================================

This record holds the report targets that release 1.5 had not run, on the
layouts of its record run, and the cause of the rise in the 900 MHz
grade's average power from release 1.4 to 1.5. No layout of the release
changed.

The reports ran on the build of the record run of commit 8956a22 (run
record Release 1.5), in ``build/sp``, ``build/cg`` and ``build/g1000``,
from a checkout of commit 78555ac, whose layout inputs equal 8956a22's:
before the runs, every stamp's hash was checked against its file and
the final DEFs against the record run's, and again at the end (section
Earlier stages' sign-off) (``sp`` dc9ab3cdb2b96f89, ``g1000/sp``
9a94f63b949f3cfb).

Runs
----

=====================  =======  ===========================================  ==========================================
Run                    Commit   Command                                      Result
=====================  =======  ===========================================  ==========================================
parasitics             78555ac  ``make sp_parasitics``, and with             pass on both grades
                                ``GRADE=1000``
leaf-net arrival       78555ac  ``make sp_leaf_arrivals``, and with          tables below
                                ``GRADE=1000``
shift, scan_en free    78555ac  ``make clock_gate_timing GATE_MODES=shift    every slack positive
                                GATE_FREE_SCAN_EN=1
                                GATE_LAYOUT=build/sp/final``, and the
                                1.0 GHz spare layout with ``GRADE=1000``
gated-clock bench      78555ac  ``make cg_gate_cases``                       pass
first layout again     e82f50f  ``make cg_build_900`` and ``make             average power 51.467 mW, the first
                                average-cg-900`` on a clean checkout         layout's figure
tree on the clock      78555ac  ``make cg_build_900 CTS_DATA_PATHS=0``       354 clock buffers; average power
alone (trial)                   and ``make average-cg-900`` on a copy of     51.34 mW
                                the record build
CI                     78555ac  ``.ci/run``                                  pass, exit 0 after 570 s
CI                     c25930e  ``.ci/run``                                  pass, exit 0 after 572 s
earlier stages         056bf3e  ``make signoff_1_3``, ``signoff_1_2`` and    every check passes but ``record``, which
                                ``signoff_1_0`` on a copy of the build       holds the earlier releases' figures
=====================  =======  ===========================================  ==========================================

``CTS_DATA_PATHS`` is a switch of the tools include (``tools/README.rst``,
Clock tree at 900 MHz); the trial set the router's tree options to the
string that the switch gives, on the command line, before the switch was
committed in c5a038f.

Parasitics of the nets left alone
---------------------------------

``make sp_parasitics`` compares each grade's final SPEF with that of its
clock-gated stage, net by net, leaving out the spare ECO's nets: the tie
nets and the leaf nets that gained a branch (155 at 900 MHz, 148 at
1.0 GHz). First with ``--wiring-only`` on the final extraction:

==========================================  ==============  ==============
Figure                                      900 MHz         1.0 GHz
==========================================  ==============  ==============
untouched nets compared                     48,016          48,370
identical                                   42,423          42,364
resistors or ground caps otherwise changed  0               0
same resistors, capacitance moved           5,593           6,006
largest move in per cent                    49.89%          53.36%
largest move in fF                          0.742 fF        0.815 fF
median move                                 0.012%          0.010%
==========================================  ==============  ==============

::

    PASS spef_compare: 48016 untouched nets keep their resistors, 5593 of them with capacitance moved
    def_restore: 46 nets given their earlier wiring and 109 nets left without wiring in build/sp/restored.def
    PASS spef_compare: 48016 untouched nets equal
    PASS spef_compare: 48370 untouched nets keep their resistors, 6006 of them with capacitance moved
    def_restore: 42 nets given their earlier wiring and 106 nets left without wiring in build/g1000/sp/restored.def
    PASS spef_compare: 48370 untouched nets equal

As in release 1.4, the moved capacitance is the coupling to the spare
ECO's new wires: with those wires set back, every untouched net's
parasitics equal the clock-gated stage's.

Clock arrival on the changed leaf nets
--------------------------------------

``make sp_leaf_arrivals`` times every sink of the leaf nets that gained a
spare flop, in the clock-gated stage and in the spare stage, midway
between early and late arrival, in the functional mode. Arrival after
minus before, in ps:

==========================  ==========  =====  ======  =====  =====  =====
Grade and corner            leaf nets   sinks  spares  min    max    mean
==========================  ==========  =====  ======  =====  =====  =====
900 MHz, FF                 46          762    49      0.06   2.22   0.58
900 MHz, SS                 46          762    49      0.17   4.12   1.09
1.0 GHz, FF                 42          1122   48      0.12   1.98   0.44
1.0 GHz, SS                 42          1122   48      0.21   3.51   0.80
==========================  ==========  =====  ======  =====  =====  =====

The largest shifts are on ``clknet_leaf_99_clk`` at 900 MHz (27 sinks,
two spare flops, 1.96 to 2.22 ps at FF) and ``clknet_leaf_20_clk`` at
1.0 GHz (23 sinks, one spare flop, 1.20 to 1.98 ps at FF). Release 1.4's
largest was 1.29 ps at FF at 900 MHz (run record Release 1.4 held leaf
nets). A later clock on a leaf net costs hold on the paths that end at its
flops and adds hold to the paths that start there; sign-off's hold at FF,
10.39 and 11.04 ps, is measured on the spare layouts and includes it. The
per-net tables are ``build/sp/reports/leaf_FF.txt`` and ``leaf_SS.txt``,
and the same under ``build/g1000/sp``.

Shift with scan_en free
-----------------------

In shift the clock gates' test enable is held at 1 and the timer passes no
clock edge to the macros (README, open items). ``make clock_gate_timing
GATE_MODES=shift GATE_FREE_SCAN_EN=1`` takes the case analysis off
``scan_en`` and times the paths of both its values at the shift period, on
the spare layouts of release 1.5. Worst slack in ps:

======  =======  ===========  ==========  ============  ===========  ============  ===========
Corner  Grade    input setup  input hold  output setup  output hold  enable setup  enable hold
======  =======  ===========  ==========  ============  ===========  ============  ===========
SS      900 MHz  +5508.2      +71.4       +9032.8       +173.6       +5478.8       +242.2
SS      1.0 GHz  +5519.9      +88.9       +9109.9       +118.5       +5494.3       +228.9
TT      900 MHz  +5633.6      +37.5       +9311.1       +174.4       +5610.7       +179.5
TT      1.0 GHz  +5642.1      +46.8       +9375.7       +132.5       +5621.1       +160.3
FF      900 MHz  +5685.5      +12.8       +9386.3       +113.2       +5683.0       +143.8
FF      1.0 GHz  +5694.6      +17.2       +9452.7       +81.1        +5687.1       +123.7
======  =======  ===========  ==========  ============  ===========  ============  ===========

Input columns are paths into a macro's pins, output columns paths from its
read data, enable columns the clock gates' enable pins. The worst macro
input hold is at FF, 12.8 ps at ``u_bank3.u_ram/wdata_in[23]`` (900 MHz)
and 17.2 ps at ``u_bank8.u_ram/wdata_in[7]`` (1.0 GHz); release 1.3 had
12.2 ps at 900 MHz (run record Release 1.3 clock gates). The block's worst
hold in this run is 10.39 and 11.04 ps at FF, equal to sign-off's worst
hold of each grade.
The reports are ``build/sp/reports/shift_free/report.txt`` and
``build/g1000/sp/reports/shift_free/report.txt``.

Gated-clock bench
-----------------

::

    PASS cg_gate_cases: the bench passed on the patched sources and failed with either gate's enable tied high

With the write gate's enable tied to 1 the model reported ``bank 0 wclk
edge with write enable 0 in the gated-clock window``, and with the read
gate's, the ``rclk`` line.

Average power at 900 MHz
------------------------

Release 1.5's clock-gated stage at 900 MHz measured 52.35 mW over the
whole workload run, against 51.47 mW in the first layout of the mended
RTL, before the output buffers were set beside their pins (run record
Release 1.5). A clean checkout of that first commit, e82f50f, built again,
measured 51.467 mW, its figure to the microwatt. The power check's figures
and the instance table (``power/instances.tsv`` of each run) split the
difference:

===============================  ==========  ============  =============
Figure, clock-gated stage        first       release 1.5   tree on the
                                 (e82f50f)   (8956a22)     clock alone
===============================  ==========  ============  =============
average power                    51.47 mW    52.35 mW      51.34 mW
clock network (power check)      3.59 mW     4.39 mW       3.55 mW
buffers of the clock trees       383         757           374
their power                      3.03 mW     4.01 mW       3.01 mW
hold buffers                     6,120       6,912         6,742
their power                      0.77 mW     0.94 mW       0.91 mW
output buffers' power (1,493)    1.75 mW     1.39 mW       1.38 mW
tree of ``clk``: buffers         365         739           354
tree of ``clk``: leaf buffers    319         513           309
tree of ``clk``: wire            20,059 um   21,877 um     19,653 um
tree of ``clk``: skew at build   20.6 ps     20.8 ps       13.5 ps
worst setup at SS, func          +155.8 ps   +144.0 ps     +125.1 ps
worst hold at FF, func           11.00 ps    11.06 ps      11.06 ps
===============================  ==========  ============  =============

.. image:: r24_clock_tree_900.png

.. image:: r24_clock_tree_trial.png

The clock-gated stage at 900 MHz of release 1.5 (first picture) and of the
trial (second), with the buffers of the clock trees marked in red, drawn
by ``make readme_picture LAYOUT_PICTURE_DEF=build/cg/final.def
LAYOUT_PICTURE_MARK='clkbuf_.*|clkload.*'`` on each build. Counted by the
net that a buffer's name gives, the trees behind the RTL's own clock gates
in the window, the rename output, the staging rows and the decode input
have 315, 136, 59 and 45 buffers in release 1.5, against 113, 58, 38 and
20 in the first layout and 113, 62, 38 and 20 in the trial; the tree of
``clk`` itself has 160, 128 and 113. In the pictures the added buffers
lie over the queue datapath below the register files.

The clock trees account for the rise: 0.98 mW of their buffers' power
against a 0.88 mW rise in all, while the output buffers beside their pins
spend 0.36 mW less. Both layouts come from one synthesized netlist
(sha256 b675b765a5e23312), and their placements before the clock tree
differ only in the 1,493 output buffers and in 64 of 7,078 flops and
clock gates, moved by 0.8 um at most. The tree builder, which times the
data paths and spends skew on them within the 20 ps bound, built the
``clk`` tree of release 1.5 from twice as many buffers, with smaller
leaves, and with less setup slack after the ECOs than the first layout's
(``tools/logs/clock_tree_900.txt``). The 1.0 GHz grade's tree in release
1.5 has 332 buffers.

The trial built the tree of the release 1.5 placement on the clock alone:
354 buffers and 13.5 ps of skew, and the clock-gated stage at 51.34 mW,
1.01 mW below release 1.5's and 0.45 mW below release 1.3's clock-gated
layout (51.79 mW), on which release 1.4 was built. The setup and hold
figures of the table are those of the clock-gated stage's last hold
round, in the router's timer with the extraction that sign-off uses: the
trial's worst setup at SS in the functional mode is +125.1 ps, 18.8 ps
less than release 1.5's and 30.7 ps less than the first layout's, against
a goal of 0. The trial's routed layout
before the ECOs had no DRC violation and 4,062 tracks over the global
router's reserve on 3,800 edges (release 1.5: 4,540 on 4,229). The trial
was not carried through the spare stage or judged by sign-off, and the
released layouts keep the tree that sign-off passed.

Earlier stages' sign-off
------------------------

``make signoff_1_3`` was first started on this build and stopped after
three minutes. Both grades' builds checked the shared stamps of the
clock-gating ECO's source copies at once, since the checkout was newer
than the build, and removed each other's temporary file, and the check of
the views then began to lay out the first stages again. Commit 149563d
gives each make's temporary stamp file a name of its own. The stopped run
had begun the 1.0 GHz hold rounds again and removed their intermediate
database; ``make GRADE=1000 hold_eco hold_eco_gds`` made it again, and its
final DEF equals the record run's. The average-power folder that the
stopped run had emptied was made again by ``make average-cg-900``
(52.346 mW, as before). Afterwards every stamp matched its file, and all
eight final DEFs equal the record run's.

The earlier stages were then judged on a copy of this build, with a
checkout of commit 056bf3e: ``make signoff_1_3`` (33 min), then ``make
signoff_1_2`` (50 min), which holds what ``make signoff_1000`` runs, then
``make signoff_1_0`` (61 min). In ``make signoff_1_3`` the views of the
clock-gated stage brought the stages before it up to date, and with the
checkout newer than the build make laid out the first stages and the hold
ECO of both grades again, although ``-o`` keeps the ECO's own databases:
make still considers the prerequisites of a file that ``-o`` names. What
made the first stage out of date was not found; ``make signoff_1_2`` then
found every stage up to date. The stages so made again have the record run's
final DEFs (``pnr`` dfe94f0fbd148376 and ``g1000/pnr`` f4d442d8a2f1abc9,
``eco`` 7dd620fe4d15603d and ``g1000/eco`` 7854897cd414c9eb), so the
judged databases are release 1.5's.

==================  ====================  =========  ========  ==========  ========================
Stage, grade        Configuration         setup SS   hold FF   full-drain  result
                                                               power
==================  ====================  =========  ========  ==========  ========================
clock-gated, 900    ``uoq_cg.toml``       +144.0 ps  11.05 ps  75.38 mW    30 passed; record failed
clock-gated, 1000   ``uoq_cg_1000.toml``  +91.7 ps   11.04 ps  81.61 mW    30 passed; record failed
hold ECO, 900       ``uoq_eco.toml``      +178.3 ps  11.05 ps  75.57 mW    30 passed; record failed
hold ECO, 1000      ``uoq_1000.toml``     +88.6 ps   11.04 ps  81.81 mW    30 passed; record failed
layout, 900         ``uoq.toml``          +178.2 ps  7.18 ps   75.56 mW    29 passed; record failed
==================  ====================  =========  ========  ==========  ========================

Every check passed but ``record``, which compares a run's figures with
those that ``runs/signoff.csv`` holds for the configuration, from the
release that made it. These are the layouts of releases 1.3, 1.2 and
1.0, and release 1.5's differ beyond the tolerance::

    uoq-cg       fail excepted_endpoints: 7566, recorded as 7256 (within 0.02)
                 fail setup_slack_ns: 0.14397, recorded as 0.098799 (within 0.0222)
                 fail wire_length_um: 5.6801e+05, recorded as 5.8615e+05 (within 1.17e+04)
    uoq-cg-1000  fail excepted_endpoints: 7568, recorded as 7244 (within 0.02)
    uoq-eco      fail excepted_endpoints: 7422, recorded as 7112 (within 0.02)
                 fail setup_slack_ns: 0.17826, recorded as 0.10559 (within 0.0222)
                 fail wire_length_um: 5.68e+05, recorded as 5.8592e+05 (within 1.17e+04)
    uoq-1000     fail excepted_endpoints: 7424, recorded as 7100 (within 0.02)
    uoq          fail cell_area_um2: 6284.7, recorded as 6153.5 (within 123)
                 fail excepted_endpoints: 7422, recorded as 7112 (within 0.02)
                 fail setup_slack_ns: 0.17825, recorded as 0.1056 (within 0.0222)
                 fail wire_length_um: 5.6794e+05, recorded as 5.8513e+05 (within 1.17e+04)

The goals of those releases, power among them, passed; release 1.0's
configuration has no goal on hold, and the 900 MHz layout before the hold
ECO has 7.18 ps at FF (release 1.0 itself had 2.0 ps, and the hold ECO of
release 1.1 first brought hold to 10 ps). The mutant check caught 30 of
30 in each and every control at 900 MHz; at 1.0 GHz it left control
survivor 90 (``u_queue.u_rename_output.clear`` stuck at 0 in the
window's head index), one of the three that ``make mutant-proofs``
proves equivalent. Beside the sign-off runs, the own checks passed on all
five netlists, and the equivalence, the views and the average power on
both clock-gated stages::

    PASS check_average_power: uoq-average-cg-900 52.35 mW against uoq-average-released-900 72.72 mW, 28.0% lower, limit 57.70 mW (at most 57.70 mW and 0.80 of the released)
    PASS check_average_power: uoq-average-cg-1000 56.20 mW against uoq-average-released-1000 78.92 mW, 28.8% lower, limit 63.14 mW (at most 63.60 mW and 0.80 of the released)

The copy's eight final DEFs equal the record run's after the three
runs.
