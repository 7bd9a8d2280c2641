Release 1.4 held leaf nets
==========================

The second build of release 1.4 adds the spare clusters to each grade's
release 1.3 database with every net of release 1.3 kept as it is (Design
plan, section Spare cells). It replaces the first build (run record
Release 1.4 spare cells), which routed each leaf net that gained a spare
flop again in full, released the held nets that crossed a spare flop and
needed the fallback hold rounds. This record holds the ECO's placement,
branches, timing before and after, the parasitics of the nets it left
alone and the clock arrival on the leaf nets that gained a spare flop.

All figures are from the record run of commit ffb773d (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout, run record Release 1.4
second build), in ``build/sp`` for 900 MHz and ``build/g1000/sp`` for
1.0 GHz, and from the report targets ``make sp_parasitics`` and ``make
sp_leaf_arrivals`` run afterwards on that build. The trial builds of the
method, made by hand with the same scripts before that commit, gave the
same final DEFs by sha256.

.. image:: layout.png

The 900 MHz layout of the record run, drawn by ``make sp_picture``, with
the 1,097 spare cells marked in red: 46 full clusters on the staggered
grid, seven fill-in clusters, and ten channel clusters at mid-height of
the macro row. The 1.0 GHz grade is in ``r21_layout_1000.png``.

Placement among held wires
--------------------------

The flop of a full cluster is placed first, at the free site nearest the
grid point where no held M2 wire or pad meets the flop's own M2 and no
held M1 lies over it; the other cells gather round it. The scratch
session holds every net of release 1.3 as special wiring and routes the
tie nets and the branches alone. A spare shut in by the held wires, or in
a violation with a held net, gives up its sites, and a branch in a
violation gives up its tap.

==========================================  ==========  ==========
Figure                                      900 MHz     1.0 GHz
==========================================  ==========  ==========
lattice clusters (full, channel)            46, 10      46, 10
fill-in clusters (full, channel)            7, 0        6, 2
spare cells                                 1,097       1,096
nets of release 1.3 held                    47,150      48,007
attempts until the routing was clean        6           4
spares shut in at the first attempt         12          8
spares that gave up sites after violations  38          15
taps that gave up after violations          9           2
flops found under held M2 by the router     0           0
held nets routed again                      0           0
new tie nets                                116         116
leaf nets with a branch (branches)          52 (53)     51 (52)
hold rounds                                 none        none
==========================================  ==========  ==========

A cluster's centre ends up to 10.7 um from its grid point at 900 MHz and
16.6 um at 1.0 GHz, since flop sites clear of held M2 are few in places;
the flops lie 2.9 and 2.5 um from their grid points at the median. The
fill-in clusters cover the cells that this leaves beyond the reach. The
reach check on the final DEFs::

    PASS check_spare_reach: 45300 cells, 63 clusters (53 full, 10 channel), farthest cell u_bank6._333_ at 105.408, 57.105 is 19.575 um from cluster 30
    PASS check_spare_reach: 46156 cells, 64 clusters (52 full, 12 channel), farthest cell u_queue.u_rename_output._14746_ at 51.678, 34.155 is 19.737 um from cluster 21

Branches
--------

Each spare flop's clock pin joins the leaf net with the nearest sink, among
those that clock flops alone, as in the first build. The leaf net keeps
its wiring, and a branch is routed from the flop's clock pin to a pin
shaped as one via's far pad, standing on a track over or under the
nearest straight stretch of the leaf net's wire; the splice adds the
branch and that via to the leaf net.

==========================================  ==========  ==========
Figure                                      900 MHz     1.0 GHz
==========================================  ==========  ==========
taps by via: VIA23, VIA34, VIA45            15, 16, 15  14, 20, 11
taps by via: VIA56, VIA67                   2, 5        5, 2
tap from the flop's clock pin, median       1.61 um     1.62 um
tap from the flop's clock pin, farthest     19.91 um    21.31 um
new wiring, global route estimate           938 um      925 um
spare flops on gated leaf nets              38 of 53    36 of 52
==========================================  ==========  ==========

Timing
------

Worst slack in ps in the timer of the hold rounds, with the extraction
that sign-off uses, one corner loaded. Release 1.3 is the grade's
``build/cg`` database at its last check, 1.4 the spliced database at the
first check, before any repair; no repair followed. All five modes were
timed at each corner; the functional mode is shown.

=========  ========  ========  =========  =========
Figure     900, 1.3  900, 1.4  1000, 1.3  1000, 1.4
=========  ========  ========  =========  =========
hold FF    11.05     10.38     11.06      10.75
hold TT    16.81     16.92     17.26      17.26
hold SS    25.63     24.70     29.63      29.63
setup SS   90.13     90.15     97.34      97.21
setup TT   295.35    295.84    221.89     223.11
setup FF   353.21    353.23    271.07     272.36
=========  ========  ========  =========  =========

::

    PASS hold_rounds: 15 corners and modes at or above 10.0 ps hold and 0 setup with no repair

The hold rounds would run only where a mode missed the 10 ps goal. At FF
16 ends at 900 MHz and 4 at 1.0 GHz lie between 10 and 11 ps, the margin
to which a round would repair. Sign-off on the same layouts found hold of
10.29 ps at 900 MHz, from ``fill_in[584]`` into ``u_fill.stage1[584]``,
whose leaf net gained a spare flop, and 10.78 ps at 1.0 GHz; setup at SS
is +98.87 and +97.09 ps, as in release 1.3 (+98.85 and +97.3 ps).

Clock arrival on the changed leaf nets
--------------------------------------

``make sp_leaf_arrivals`` times every sink of the leaf nets that gained a
spare flop in release 1.3 and in release 1.4, midway between early and
late arrival, in the functional mode. Arrival after minus before, in ps:

==========================  =====  ======  =====  =====  =====
Grade and corner            sinks  spares  min    max    mean
==========================  =====  ======  =====  =====  =====
900 MHz, FF                 1294   53      0.10   1.29   0.32
900 MHz, SS                 1294   53      0.20   2.14   0.58
1.0 GHz, FF                 1164   52      0.11   2.28   0.36
1.0 GHz, SS                 1164   52      0.21   4.46   0.65
==========================  =====  ======  =====  =====  =====

The branch and the flop's pin are all that a leaf net gains, so its sinks
arrive a fraction of a picosecond later, against 1.4 to 9.8 ps at FF at
900 MHz in the first build. The per-net tables are in
``build/sp/reports/leaf_FF.txt`` and ``leaf_SS.txt``.

Parasitics of the nets left alone
---------------------------------

``make sp_parasitics`` compares the final SPEF of each grade with release
1.3's, net by net, leaving out the ECO's nets: the tie nets and the leaf
nets that gained a branch (168 at 900 MHz, 167 at 1.0 GHz). The DEF of
every other net is release 1.3's word for word.

First, with ``--wiring-only`` on the final extraction:

==========================================  ==============  ==============
Figure                                      900 MHz         1.0 GHz
==========================================  ==============  ==============
untouched nets compared                     47,098          47,956
identical                                   41,177          42,375
resistors or ground caps otherwise changed  0               0
same resistors, capacitance moved           5,921           5,581
largest move                                56.01%,         29.00%,
                                            0.396 fF        0.740 fF
median move                                 0.011%          0.010%
==========================================  ==============  ==============

::

    PASS spef_compare: 47098 untouched nets keep their resistors, 5921 of them with capacitance moved
    PASS spef_compare: 47956 untouched nets keep their resistors, 5581 of them with capacitance moved

The moved capacitance is the coupling of those nets to the ECO's new
wires beside them, which the extraction counts; the largest moves in per
cent are on nets of tens of attofarads. Second, ``scripts/def_restore.py``
sets the ECO's nets of the final DEF back to release 1.3's wiring, or
none for the tie nets, and the layout so made is extracted again and
compared without ``--wiring-only``, where any difference fails::

    def_restore: 52 nets given their earlier wiring and 116 nets left without wiring in build/sp/restored.def
    PASS spef_compare: 47098 untouched nets equal
    def_restore: 51 nets given their earlier wiring and 116 nets left without wiring in build/g1000/sp/restored.def
    PASS spef_compare: 47956 untouched nets equal

With the ECO's own wires taken out, every untouched net's parasitics
equal release 1.3's, resistors and capacitances alike. The spare cells,
the fill taken out for them and everything else the ECO did leave the
extraction of those nets unchanged, and the new wires alone account for
the moved capacitance. The reports are
``build/sp/reports/parasitics.txt`` and ``parasitics_restored.txt``.

Power and the other figures
---------------------------

The sign-off figures of both grades, and the own checks, are in the run
record Release 1.4 second build. Full-drain power is 74.81 mW at 900 MHz
and 82.36 mW at 1.0 GHz (74.75 and 82.29 mW in release 1.3), and the
average over the whole workload run 51.85 and 56.91 mW (51.79 and
56.84 mW).

Not done
--------

- The spare flops are not on the scan chains, and no spare has been used
  in a trial metal-only fix.
- Every leaf net that gained a flop is listed in ``build/sp/placed.nets``;
  the frozen tables cannot name them (README, open items).
