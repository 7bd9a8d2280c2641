First whole sign-off run
========================

The first layout taken to GDS (commit 5ead136: RTL at depth 24, the plan's
180 x 105 um core, clock trees, routing, fill) was judged by the whole
sign-off command, ``signoff run signoff/uoq.toml -j 10``, on a copy of the
layout and its synthesized netlist. It took 62 minutes, most of it in the
exceptions audit of the five modes.

Verdict: ``SIGNOFF FAIL``, 26 checks passed; failed rtl, ir, electrical and
record; not applicable frozen, antenna (the kit has no antenna rules),
levels and faults::

    PASS  slack        120 of 120 items passed
    PASS  clocks       55 of 55 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   30 of 31 items passed
            fail port_buffers: 45 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.3273 % (at most 2.4), 51.3 mV at u_bank4.u_ram (115.528, 72.24)
            fail drop/VSS: 7.4906 % (at most 2.4), 52.4 mV at u_bank7.u_ram (165.1, 72.24)
    FAIL  rtl          5 of 6 items passed
            fail registers: 66 of 6964 registers' next states differ from the RTL: u_mbist.active, ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for uoq

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.199 ns
   * - hold slack, worst mode and corner
     - +0.009 ns
   * - clock latency / skew / port skew
     - 0.222 / 0.040 / 0.022 ns
   * - power at the workload
     - 88.4 mW, of which 63.0 mW in the nine macros
   * - utilization
     - 43.5%
   * - router violations, DRC, LVS
     - 0, pass, pass

Causes and fixes
----------------

rtl
  The BIST compare was being moved into the bank wrappers while this run
  read the RTL from the working tree, so the final netlist was compared with
  a newer RTL. The failing registers are exactly those of ``u_mbist`` that
  the change touched. Not a fault of the layout; the next run is made from a
  clean tree at one commit.

electrical
  45 ports (``apb_paddr`` and others that drive one gate) had no buffer of
  their own. Detailed placement now runs ``buffer_ports`` on every input and
  output once the chains exist (commit d0c0946).

ir
  The drop sits in the macro row: about 10 mV next to the bumps and 45 to
  51 mV in the middle of the row. The macros' M5 straps were fed from one
  M6 pair across the middle of the row, since the plan thinned M6 in the
  fill band. M6 now keeps its pitch there, M7 straps are twice as dense and
  each macro gets wide M5 straps of its own (commit d0c0946). The command
  counts each macro at 7.0 mW: its Liberty power plus the specification's
  2.0 mW, which the specification means as the macro's whole power.

record
  No ``runs/signoff.csv`` yet; it is written by a run with ``--record``.

The project's own checks passed on this run's final netlist: scan shift
through all 24 chains, four-state reset on the RTL and the netlist, BIST
through the TAP with planted faults, and the SLVT share (0.84%). The IR
check at scan-shift power was not run, since it needs the sign-off power and
drop of a passing grid.
