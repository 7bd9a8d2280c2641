Trial placement at WINDOW_DEPTH 24
==================================

The full-size trial netlist (commit 3c6bff2, 32,622 cells) was taken through
floorplan, power grid, scan swap, global placement, chain stitch and
detailed placement with repair at both corners (``make place``, six threads).
Timing is func mode with ideal clocks and wires estimated from placement.

.. image:: trial_placement.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - +0.138 ns / 0
   * - hold WNS at FF
     - +0.010 ns, after 1,169 hold buffers
   * - placed design area
     - 7,733 um2, 40.9% of the 180 x 105 um core
   * - scan
     - 24 chains of 285 or 286 elements, 6,863 scan flops, lockup latches at every clock change
   * - stage times
     - floorplan 5 s, grid 3 s, swap 2 s, global placement 35 s, stitch 3 s, detailed placement 25 s
   * - equivalence of the stitched netlist with the RTL
     - proved (``make equiv-layout``, 76 s, ``scan_en`` held at 0)

The worst setup path is the 32-bit stall counter::

    Startpoint: u_counters.stall_event$_SDFF_PP0_
    Endpoint: u_counters.stall_count[31]$_SDFF_PP0_
                                   1050.66   data required time
                                   -912.81   data arrival time
                                    137.85   slack (MET)

The window loop does not appear among the five worst paths of ``clk``. The
next endpoints are the staging boundary-candidate registers at +151 ps.

Before and after the counter change
-----------------------------------

An earlier placement of the same flow, on a depth-16 netlist whose counters
added the event counts straight from the queue, had its worst path from the
``ren_ready`` port into ``u_counters.stall_count[30]``, at +88.7 ps. The
counters now register the events first (commit fe1c2bd), so the late port
drives only its own few enables.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst setup path
     - WNS at SS
   * - depth 16, events added from the ports
     - ``ren_ready`` to ``u_counters.stall_count[30]``
     - +0.089 ns
   * - depth 24, events registered
     - ``u_counters.stall_event`` to ``u_counters.stall_count[31]``
     - +0.138 ns

Early sign-off
--------------

``signoff run signoff/uoq.toml --early`` on the stitched DEF (16 minutes at
three cores) failed one item::

    PASS  exceptions   3 of 3 items passed, 947 s
    FAIL  constrained  39 of 40 items passed, 950 s
            fail output_delay/mbist: 2 outputs have no set_output_delay: scan_out[22], scan_out[23]
    PASS  sdc          49 of 49 items passed, 961 s

Chains 22 and 23 end on decode-input registers that the mbist mode's case
analysis holds constant, so the maximum delay that bounded ``scan_out``
outside shift matched no path there. The scan ports now keep 40% of the core
period as input and output delays outside shift (commit 05f3f7c).

Not checked
-----------

Clock trees, routing, parasitics, IR drop, DRC and LVS are not part of this
run. The floorplan rule check fails placed utilization (40.7% against 46%),
which is pending until the outline is fixed at RTL freeze.
