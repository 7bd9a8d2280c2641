Whole sign-off run on the frozen design
=======================================

The frozen RTL (commit 264d224, BIST compare in the bank wrappers) was laid
out in the frozen outline, a core of 169.074 x 99.36 um, with the grid
strengthened over the macro row and a buffer at every port (commit c533f82,
``make place route``, 4 min 38 s on eight threads). The whole sign-off
command then judged a copy of that layout and its synthesized netlist
(``signoff run signoff/uoq.toml -j 12``).

.. image:: routed_layout.png

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement (r03)
     - First sign-off (r05)
     - This run
   * - core (um)
     - 180.04 x 105.03
     - 180.04 x 105.03
     - 169.07 x 99.36
   * - utilization after detailed placement
     - 40.9%
     - 40.9%
     - 47.0%
   * - setup WNS at SS, func, flow's own report
     - +0.138 ns (ideal clocks)
     - +0.194 ns (routed)
     - +0.149 ns (routed)
   * - hold WNS at FF, func, flow's own report
     - +0.010 ns (ideal clocks)
     - +0.009 ns (routed)
     - +0.005 ns (routed)
   * - router violations
     -
     - 0
     - 0
   * - global-route overflow against the 25% reserve
     -
     - 467 tracks on 461 edges
     - 5,581 tracks on 5,001 edges
   * - static IR drop, sign-off
     -
     - 7.33% VDD, 7.49% VSS
     - 3.04% VDD, 3.32% VSS

The clock report of the flow, at SS after routing: ``clk`` reaches its 6,918
registers between 215 and 255 ps (mean 230 ps), the port registers within
22 ps of the mean and the 18 macro clock pins within 22 ps; ``apb_pclk`` and
``tap_tck`` spread by under 2 ps.

Sign-off
--------

Verdict: ``SIGNOFF FAIL``, 27 checks passed (66 minutes); failed ir,
rebuilt and record; not applicable frozen, antenna (the kit has no antenna
rules), levels and faults. Sign-off's own figures: setup slack +0.165 ns and
hold slack +0.005 ns, each the worst over the five modes and three corners;
cell area 6,134 um2; die 17,090 um2; wire length 580 mm.

Every check that reads the layout, the netlist or the bench passed::

    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   31 of 31 items passed
    PASS  slack        120 of 120 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

Two items failed because the committed bump sources still held the old
outline's points, which the grid stage rewrites with the outline::

    FAIL  rebuilt      fail signoff/uoq_power_sources.toml: differs from build/pnr/power_sources.toml
    ERROR ir           error drop/VDD: power.sources: ['M9', 169.54, 72.055] lies on no wire of VDD

The sources were regenerated (commit ca68736), and ``signoff run --only
power,ir,rebuilt`` on the same layout gave::

    PASS  rebuilt      1 of 1 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.0393 % (at most 2.4), 21.3 mV at u_bank4_u_ram_clock6461 (99.846, 84.51)
            fail drop/VSS: 3.3236 % (at most 2.4), 23.3 mV at u_bank8._276_ (83.592, 70.2)
    figures: power_mw=89.933

The drop fell from 7.5% to 3.3% with the grid change, and now peaks in the
middle of the macro row rather than at its macros' stripes. Of the 89.9 mW,
63.1 mW is the nine macros at 7.0 mW each, since the command adds the
specification's 2.0 mW per macro to the Liberty view's own power. The item
stands in ``signoff/pending``.

The project's own checks on this run's final netlist all passed: scan shift
through 24 chains of 289 or 290 flops and 16 lockup latches, four-state
reset on the RTL and the netlist, BIST through the TAP with three fault
sets, SLVT share 1.41%, and the IR drop at 1.25 times the scan-shift power::

    shift: 10.414 mW from the shift activity + 9 x 2 mW for the macros = 28.414 mW
    drop at 1.25 x shift power = 3.324% x 1.25 x 28.414 / 89.933 = 1.313%
    PASS check_shift_ir: 1.313% at 1.25 x scan-shift power (at most 3% per rail)

The record check failed for want of ``runs/signoff.csv``. A run of
``signoff run --only placement,size,routing,slack,clocks,power,ir --record``
on the same layout then wrote its nine main figures there (setup slack
+0.165 ns, hold slack +0.005 ns, 89.9 mW, 6,134 um2 of cells), with clocks,
slack and routing passing again; the record check itself is first judged by
the next whole run.
