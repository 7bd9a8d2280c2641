Release 1.4 spare cells
=======================

This record is of the first build of release 1.4, which routed each leaf
net that gained a spare flop again in full, released held nets that
crossed a spare flop and needed the fallback hold rounds. The ECO of commit
ffb773d keeps every net of release 1.3 and replaces it (run record Release
1.4 held leaf nets); the figures below stand for the first build only.

Release 1.4 adds clusters of spare cells to each grade's release 1.3
database as an ECO, so that a later functional fix needs new metal masks
only (Design plan, section Spare cells). This record holds how the ECO
came to its form, its cells and nets, its timing before and after, the
parasitics of the nets it left alone and the clock arrival on the leaf
nets that gained a spare flop. The figures are from ``make sp_layout`` and
the report targets below on the working build of commit 3c0c2ee, in
``build/sp`` for 900 MHz and ``build/g1000/sp`` for 1.0 GHz. The
parasitics and leaf-arrival tables were made with the report targets as
they stand from commit 95a8aeb. The record and release runs rebuilt both
grades from an empty folder with the same final DEFs (run record Release
1.4), and their sign-off figures are given there.

.. image:: r19_layout.png

The 900 MHz spare layout, drawn by ``make sp_picture`` from
``build/sp/final.def``, with the 964 spare cells marked in red: 46 full
clusters on the staggered grid over the open area and ten channel clusters
at mid-height of the macro row, one in each gap between the register files
and at the two ends of the row.

Placement among held wires
--------------------------

Each grade took the same grid of 56 clusters. The flop of a full cluster
is placed first, where the least held M2 wiring crosses it near the grid
point, and the other cells gather round it. The scratch session then holds
every other net as special wiring and routes the new nets alone. A spare
whose pins the held wires shut in gives up its sites and is placed again.

==================================  ==========  ==========
Figure                              900 MHz     1.0 GHz
==================================  ==========  ==========
clusters (full, channel)            46, 10      46, 10
spare cells                         964         964
attempts until none was shut in     6           5
spares shut in at the first try     15          14
nets released over spare flops      58          46
nets released after a violation     2           1
changed nets (ties 102, leaf 45)    147         147
==================================  ==========  ==========

The released nets are those whose M2 crosses a spare flop, whose own M2
covers most of its width, and those that the router named in a violation
with a spare's net. They were routed again with the new nets.

Leaf nets for the spare flops
-----------------------------

Three choices were tried on the 900 MHz grade, each with the same
placement, before the one that the ECO keeps. Each row is the worst hold
at FF in the functional mode after the held-wire routing, before any
repair, timed as the hold rounds time it.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Leaf net of each spare flop
     - FF hold, ps
     - Cause
   * - nearest ``clknet_leaf_*_clk`` net, whatever else it drives
     - -5.50
     - ``clknet_leaf_0_clk`` also feeds the buffer ahead of the decode
       input's clock gates; its load rose to 38.6 fF, and hold on that
       branch fell by 16.5 ps
   * - nearest ungated leaf net that drives flops alone
     - +3.98
     - such nets are scarce near the macro row and the edges: flops up to
       59 um from a sink
   * - nearest flop-only leaf net, gated ones too, clock nets routed on M2
       to M7
     - +3.93
     - one leaf net came back on M2 and M3 (40 um of its 65), and one
       sink got 15 ps of wire
   * - the same, clock nets routed on M4 to M7 (kept)
     - +6.44
     - the leaf nets stay on the upper layers, but every sink of a
       changed leaf net still arrives later (table below)

The last choice puts the median spare flop 1.6 um from a sink of its leaf
net and the worst 19.8 um at 900 MHz (2.1 and 20.3 um at 1.0 GHz). It still left 35 ends under the 11 ps margin at
900 MHz and 29 at 1.0 GHz, so the hold rounds ran as the fallback.

Timing
------

Worst slack in ps in the timer of the hold rounds, with the extraction
that sign-off uses, one corner loaded. Release 1.3 is the grade's
``build/cg`` database, 1.4 before repair the spliced database and 1.4 the
final one. All five modes were timed at each corner; the functional mode
is shown, and the lowest hold of any mode equals it in every column.

=========  ========  ===============  ========  =========  ================  =========
Figure     900, 1.3  900, 1.4 before  900, 1.4  1000, 1.3  1000, 1.4 before  1000, 1.4
=========  ========  ===============  ========  =========  ================  =========
hold FF    11.05     6.44             11.05     11.06      7.46              11.08
hold TT    16.81     16.03            16.58     17.26      15.57             17.26
hold SS    25.63     22.62            22.23     29.63      24.65             29.63
setup SS   90.13     80.95            80.99     97.34      96.89             96.70
setup TT   295.35    295.98           296.01    221.89     223.10            223.00
setup FF   353.21    353.91           353.96    271.07     271.45            270.57
=========  ========  ===============  ========  =========  ================  =========

The hold rounds added 43 HB1xp67 at 900 MHz (39 in the first functional
round and 4 in the BIST mode) and 32 at 1.0 GHz, each ahead of one end
that fell under 11 ps: scan inputs of the fill pipe, the rename output and
the counters, a few data inputs of the fill pipe's first stage and, at
1.0 GHz, one write-data pin of bank 8. They are the exceptions of the
frozen table besides the spares (``hold1`` to ``hold46`` with the cells
they drive). Setup at SS lost 9.1 ps at 900 MHz, to +80.99 ps in this
timer.

::

    pass 1 step 1: FF func hold 6.44 ps, setup 353.91 ps, 35 endpoints under 11 ps
    pass 1 step 2: FF func hold 11.03 ps, setup 353.96 ps, 0 endpoints under 11 ps
    pass 1 step 5: FF mbist hold 10.46 ps, setup 355.70 ps, 2 endpoints under 11 ps
    pass 1 step 6: FF mbist hold 11.05 ps, setup 355.70 ps, 0 endpoints under 11 ps
    PASS hold_rounds: 15 corners and modes at or above 11.0 ps hold and 0 setup

Clock arrival on the changed leaf nets
--------------------------------------

``make sp_leaf_arrivals`` times every sink of the 45 leaf nets that gained
a spare flop in release 1.3 and in release 1.4, midway between early and
late arrival, in the functional mode. Arrival after minus before, in ps:

==========================  =====  ======  =====  =====  =====
Grade and corner            sinks  spares  min    max    mean
==========================  =====  ======  =====  =====  =====
900 MHz, FF                 1127   46      1.44   9.82   3.65
900 MHz, FF, before repair  1127   46      1.27   9.66   3.48
900 MHz, SS                 1127   46      2.63   10.89  5.48
1.0 GHz, FF                 1020   46      -1.06  7.98   1.66
1.0 GHz, SS                 1020   46      -0.54  10.71  2.49
==========================  =====  ======  =====  =====  =====

The worst nets at 900 MHz, FF::

    leaf net                                         sinks spares     min     max    mean
    clknet_leaf_4_u_queue_u_window__00039_              14      1    2.55    9.82    6.02
    clknet_leaf_5_u_queue_u_decode_input__0001_         27      2    5.22    6.34    5.62
    clknet_leaf_3_u_queue_u_decode_input__0003_         28      1    4.00    6.58    5.15

Every sink of a changed leaf net arrives later, by far more than a spare
flop's own pin and branch would give. The leaf nets are routed again in
full among the held wires, and their new routes are longer and take more
vias than the flow's, which had the free tracks to itself. That is the
hold the rounds had to repair. The per-net tables are in
``build/sp/reports/leaf_FF.txt`` and ``leaf_SS.txt``.

Parasitics of the nets left alone
---------------------------------

``make sp_parasitics`` compares the final SPEF with release 1.3's, net by
net, leaving out the nets that the ECO changed, released or split (the
new nets, the tie and leaf nets, the released nets and every net whose pins
the hold rounds changed).

==============================================  ==========  ==========
Untouched nets                                  900 MHz     1.0 GHz
==============================================  ==========  ==========
compared                                        47,002      47,883
identical                                       26,079      26,706
same resistors, capacitance moved               20,916      21,148
capacitance moved, median                       0.140%      0.123%
capacitance moved, worst                        57.7%       76.0%
resistors changed                               7           29
==============================================  ==========  ==========

- The wiring of every untouched net is the release's, byte for byte in
  the DEF, up to the hold rounds. Before them (``build/sp/0_start.spef``)
  no untouched net had a resistor changed.
- Capacitance still moved on about 44% of the nets, because the extraction
  counts the new and rerouted wires that pass over, under and beside them.
  Most moves are a few tenths of a percent; the largest are short nets
  beside new wiring, such as the port net ``dec_side[44]`` (0.31 to
  0.48 fF).
- The hold rounds' router rerouted 7 untouched nets at 900 MHz, among them
  the clock root nets ``clknet_0_clk`` and ``clknet_1_0_0_clk`` and two
  leaf nets, and 29 signal nets at 1.0 GHz. The final timing above and
  sign-off's slack check include them.

So the untouched nets' parasitics do not equal release 1.3's, against the
plan: their resistors do, and their capacitance moved. The full reports
are ``build/sp/reports/parasitics.txt`` and
``build/g1000/sp/reports/parasitics.txt``.

Cells and nets
--------------

``make sp_changes`` at 900 MHz::

    Start: build/cg/final.def, 318042 components, 47182 nets
    Result: build/sp/final.def, 316170 components, 47327 nets

    Cells other than fill and taps: 1007 added, 0 removed, 0 changed
    Fill and tap cells: 3292 added, 6171 removed
    Nets: 145 added, 0 removed, 88 changed

At 1.0 GHz 996 cells were added (964 spares and 32 hold buffers), 134 nets
added and 77 changed. No cell of release 1.3 was moved, resized or removed.
Fill was taken out under the spares, and the hold rounds take all fill out
and put it back, which renames it; sign-off's frozen placement check does
not count fill.

Not done or not met
-------------------

- The untouched nets' capacitance moved, as above, and the hold rounds
  rerouted a few untouched nets, the 900 MHz clock root among them.
- The hold rounds route their buffers' nets by the router's own
  incremental routing, not among held wires.
- A leaf net named under the frozen table's exceptions fails sign-off's
  check of the exceptions (a name that matches no change), because the
  check counts the new sinks under the spare flops' names. The leaf nets
  are therefore listed here and in ``build/sp/placed.nets``, not in the
  table.
