Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and each row below is a fault that such a case showed, with the fix now
in the Design plan. The last five rows come from a second reading of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Row-boundary pairs.** With both sides at full rate the window holds
       one row at a time. A possible head in slot 7 sits at the window's
       tail and leaves unfused one cycle before its tail arrives. No pair
       across rows could fuse at full rate, and after a rename stall some
       did, depending on its timing.
     - high
     - A possible head at the window's tail waits one cycle when the first
       micro-op in staging is its tail, known from a candidate bit kept in
       staging. It leaves unfused only when staging is empty. The
       empty-queue latency becomes at most five edges.
     - ``fusion`` run, every cross-group pair fused at full rate.
       ``latency`` run, a head in slot 7 and its tail at once in the next
       group.
   * - **Workload misses the banks.** From an empty queue with rename always
       ready, every group bypasses the banks. Neither the bank path's rate
       nor the bank power is measured, although the IR limit rests on that
       power. A plain read credit gives only two reads in three cycles
       there, 5.33 micro-ops a cycle.
     - high
     - The workload adds a phase with rename stalled until the store is
       full, then both sides at full rate through the banks. The rate
       figure is the lower of the two steady phases, and the bank phase is
       the power window. Read issue counts from flops the staging row that
       leaves in this cycle.
     - ``workload`` run, ``uops_per_cycle`` at least 8.0 and the power
       window
   * - **Store overrun by one row.** With ``dec_ready`` from a flop and
       ``dec_valid`` held high, two groups are in flight beyond the count,
       the one in the input register and the one being accepted. From 60
       stored rows, the group accepted on edge 4 is written as a 65th row
       over the oldest unread one.
     - medium
     - ``dec_ready`` is high only with room for the group in the input
       register, the group that may be accepted and one more, which is at
       most 61 stored rows. The input register holds while the store is
       full.
     - ``backpressure`` run, no group lost or repeated against the
       reference model. The bench does not look inside the design, so the
       store count has no assertion of its own.
   * - **Pipelining the window loop.** The shift select is a one-cycle
       recurrence. A register in it lets the window shift only every other
       cycle, four micro-ops a cycle. At depth 24 the loop is estimated at
       about 100 ps over 1.111 ns at SS.
     - high
     - No stage is added. The fallback is a per-row precompute in staging
       of the greedy selection and survivor counts for both states of the
       row's first slot, with replicated select logic of at most about 150
       legs each. The loop must close at the chosen depth, or the largest
       depth that closes is used and the size miss is reported.
     - the loop alone at synthesis (run record First synthesis and the
       window depth) and placed timing at SS of the trial netlist (run
       record Trial placement at WINDOW_DEPTH 24)
   * - **BIST start toggle.** After a run the TAP's start toggle stays at 1.
       A core reset alone clears its ``clk`` copy, so on release a new run
       starts and the group accepted in the first cycle after the reset is
       lost. A TAP reset flips the toggle and starts a run in mission mode.
     - high
     - BIST is requested by the level ``bist_run``, cleared by
       ``tap_trst_n`` and Test-Logic-Reset. A run goes on while the
       synchronized level is high and aborts when it falls, and done
       returns as a level.
     - ``reset_core`` run, core reset after a completed run.
       ``reset_tap`` run, TAP reset during a run.
   * - **TAP reset without TCK.** With ``tap_tck`` parked and ``tap_trst_n``
       low, a synchronously reset TAP stays unknown. ``tap_tdo`` and the
       BIST request are then X after reset, and a gate-level start from all
       ones launches a run. A synchronized release would also drop the
       first two TMS bits.
     - high
     - The TAP flops are cleared asynchronously by ``tap_trst_n`` and stay
       off the chains, and ``tap_trst_n`` is timed for recovery and removal
       against ``tap_tck``.
     - four-state reset simulation with ``tap_tck`` stopped.
       ``reset_tap`` run, reading IDCODE from the first TCK edges after
       release.
   * - **Handshakes on the first edge of a reset.** When ``rst_n`` falls
       shortly after an edge, ``dec_ready`` and ``ren_valid`` stay high
       until the next edge and a transfer lands in a flushed queue. A valid
       flop behind a clock gate held shut by ``ren_ready`` low keeps
       ``ren_valid`` high through the reset.
     - high
     - ``dec_ready``, ``ren_valid`` and ``apb_pready`` are gated with the
       synchronized reset, which asserts at once. A reset enters a
       clock-gate enable where it clears the registers behind that gate,
       as narrowed by the row on clock-gate enables below.
     - ``reset_core``, ``reset_apb`` and ``reset_tap`` runs, each reset in
       mid-traffic and during a rename stall, with an access in the first
       cycle after release
   * - **Bank enables in reset.** Synchronous resets leave the macro pins
       decoded from random state on the first edge of a gate-level start.
       A start with head equal to tail reads and writes one row in one
       cycle, and the model flags it, in about one start in 256.
     - medium
     - The bank write and read enables are held off while the core reset
       is asserted, by the same gate as ``scan_en``.
     - gate-level runs of the bench from random and all-ones starts
   * - **Results cleared under a valid done.** A core reset clears the BIST
       results within one ``clk`` edge while the ``tap_tck`` copy of done
       stays high for two more TCK edges, so a capture can show a failing
       bank as passing. The counter holding registers have the same fault
       against APB.
     - medium
     - BIST results and done are cleared only by a new run or by the TAP
       reset, and the holding registers only by a snapshot or by the APB
       reset.
     - ``reset_core`` run, status read after the reset. That run has no
       planted fault, so only done shows that the results survive. A core
       reset that cleared only the fail bits would still pass it.
   * - **Fill bus band and macro supply.** Over the macros only M6 is free,
       and about 420 bits on 437 tracks (328 usable) overflow. Taking the
       M6 straps out for the bus leaves the macros' M5 straps fed only from
       M6 straps 48 um apart at the band's edges, about 3.3% drop at 1.25
       times the power.
     - high
     - The band is widened to y 46 to 94, with at most about 310 bits over
       the macros and the rest on M4 and M6 beside them. M6 straps stay in
       the band at a wider pitch, with one pair across the macro row. If
       the band overflows, the bus is spread over the full edge height.
     - congestion map and track use of the global route, with the
       overflow still open (Design plan, section Fill bus). Sign-off IR
       drop check, which failed with the single M6 pair and led to the
       present grid (Design plan, section Power grid)
   * - **IR limit at the wrong power, with point sources.** Sign-off
       measures drop at the workload's own power, where 3% at 1.25 times
       becomes 2.4%. One source point for each bump reads about twice the
       drop of sources spread over the pad.
     - high
     - The locked ``ir_drop_pct`` is 2.4 at the workload power. Sources are
       spread over each bump's pad. A project script solves the grid at the
       scan-shift power and checks 1.25 times its drop against 3%.
     - sign-off IR drop check, shift IR script
   * - **Size step without layout buffers.** The step from 41,000 to 48,000
       cells left out the port buffers (2,752), the macro hold buffers
       (about 3,510 with ``wmask_in`` tied) and the shift hold buffers
       (about 1,800).
     - medium
     - The size is counted at synthesis, and ``WINDOW_DEPTH`` is set there
       to come nearest 48,000 cells. Layout buffers are reported on top.
       ``wmask_in`` is tied high.
     - first synthesis count (run record First synthesis and the window
       depth)
   * - **BIST blind to bridges.** March C- writes only all-0 and all-1
       words, so two bridged bits of a word always hold equal values and
       the bridge passes.
     - high
     - March C- is repeated with seven data backgrounds (solid, then
       alternating groups of 1, 2, 4, 8, 16 and 32 bits), so each pair of
       bits in a word differs in at least one background.
     - ``mbist_fault`` run, bridge planted in bank 6 between bits 10 and 11
   * - **Two offset bump grids.** VDD and VSS each on a 50 um grid, offset by
       25 um, put neighbouring bumps 35 um apart and need twice the bumps
       that a 50 um pitch provides. On the real shared array each bump
       carries twice the current, the bump, M8 and M9 part of the drop
       doubles, and the total comes to about 3.4% against 2.4%.
     - high
     - One 50 um array with VDD and VSS alternating, sign-off sources only
       at those bumps, and M8 and M9 straps sized for that spacing.
     - sign-off IR drop check, shift IR script
   * - **Fill bus idle in the power window.** The workload that sets the IR
       drop leaves the 600-bit fill bus idle, which drops about 2 mW in its
       wires alone, plus its flops. The bit order, the two-cycle latency and
       the behaviour during core reset of the bus go unchecked.
     - medium
     - Random words on ``fill_in`` in each cycle of the power window. All
       runs check ``fill_out`` against ``fill_in`` two cycles earlier,
       during core reset and BIST too.
     - ``workload`` run for the power, all twelve runs for the bus
   * - **Core reset in all clock-gate enables.** ORing the core reset into
       every gate enable opens the gates of the counter holding registers
       and the BIST results, which the core reset does not clear, so they
       load zeros.
     - high
     - Each gate enable takes only the reset that clears the registers
       behind that gate.
     - ``reset_core`` run, with a snapshot and a BIST run before the reset
       and both checked after it
   * - **Core reset restarts kept work.** A core reset alone returns the
       ``clk`` side of the BIST controller and of the snapshot handshake to
       idle while ``bist_run`` and the request toggle stay set. On release
       a new run or snapshot starts and overwrites the kept results. For
       the snapshot this happens only after an odd number of snapshots, so
       a test can pass by chance.
     - high
     - The request synchronizers, the acknowledge toggle and a
       run-completed flag are reset by the APB or TAP reset through its
       copy in ``clk``, not by the core reset.
     - ``reset_core`` run, which must take an odd number of snapshots
       before the reset to show the fault

Two counts in the plan were also corrected: APB has 83 ports, and each
macro has 208 signal pins and its two supplies.

Review of the BIST compare in the bank wrappers
-----------------------------------------------

The move of the BIST compare into the bank wrappers (RTL commit 264d224)
came after the plan's review, so it was reviewed on its own by working
concrete cases through it, from the requirements, the plan, the Interface
specification and the change alone. The cases were a fault in every bank
at once, two banks failing at different rows and elements, a core, APB and
TAP reset at many points of a run, and scan capture of the new registers.
They were run in simulation of the whole block through the TAP against a
fault-free copy of each bank. Every bank was reported, each bank kept its
first failing row, the resets behaved as the Interface specification
says, and the 77 new registers are plain ``clk`` scan flops, none of them
a synchronizer. Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Record stage one edge late goes unseen.** In March elements 1 to 4
       each read of row r is followed by a write of the same row, so a
       record stage that takes the row one edge late still reports the
       right row. Every planned fault first failed in element 1 or 2, and
       two mutants of the record stage (``record_row`` from the bank
       address, and ``fail_row`` from ``check_row``, the expression before
       the change) passed every fault run.
     - medium
     - The register file model takes a coupling fault (a falling write of
       a bit in one row sets that bit in a higher row), which first fails
       in element 5. The reference model and the gate-level BIST script
       work out the expected status by playing March C- with the faults.
       Both mutants now fail.
     - ``mbist_fault`` run (coupling fault in bank 1, rows 18 to 45),
       gate-level BIST plans of ``make check-mbist-gates``
   * - **Compare placed beside the controller.** The plan put each wrapper
       in its macro's channel and the wrapper's comment said the mismatch
       is registered beside the macro, but the routed layout has the nine
       mismatch registers together beside the BIST controller, up to
       103 um from bank 7's macro.
     - low
     - Timing into the mismatch registers meets (245.6 ps of setup slack
       at SS in the sign-off run of the frozen design), so the placement
       stays free, and the plan and the comment now describe the layout.
     - sign-off timing in the ``mbist`` and ``func`` modes

Three weaknesses were found that the change did not bring in.

- A read that returns unknown bits passes in RTL simulation, because the
  compare of an unknown word is not true. The model now flags an unknown
  read inside a window of the ``mbist_fault`` run, but only four-state
  simulation can show it, and the sign-off bench runs in two states.
- At the asynchronous assertion of the core reset the macro and the
  controller can take the reset on different edges, and the compare can
  then use the previous read's data and set a false fail bit. Only a run
  that the same reset aborts can see it, and its restart clears the
  results. It was not simulated.
- The record in flight still updates a fail bit and its row on the first
  edge of a core reset. Results of a completed run are kept, as the
  Interface specification says, but an aborted run's last read can still
  be recorded.

Review of the 1.0 GHz grade
---------------------------

The plan of the 1.0 GHz grade was read before the grade was built, against
the requirements, the Design plan and the grade's limits. Each row is a
fault that the reading found, with the fix that the grade was built with.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Fill bus budget scaled with the cycle.** A budget taken as the
       same share of the shorter cycle (500 ps for the fill bus) lets the
       block use 470 ps, while the fetch unit's wire to the west edge
       still needs its 555 ps, so the chip path misses by 55 ps.
     - minor
     - The port budgets keep their 900 MHz figures in picoseconds (440,
       500 and 555 ps) in the grade's limits and constraints.
     - the grade's slack and sdc checks in sign-off
   * - **Macro view typical only.** The worst 900 MHz paths end at the
       macros (``side_q`` into bank 5, +105.6 ps at 1.111 ns, about -5 ps
       at 1.000 ns). The macro keeps its 50 ps setup at SS while the kit's
       own cells slow down by 1.35 to 1.47 times, so a path signed off at
       0 ps may miss by about 20 ps.
     - serious
     - The macro's delays and checks are derated at SS and FF by the kit's
       own corner spread, derived from the kit's Liberty (see 1.0 GHz
       grade in the Design plan).
     - the grade's slack check with the derates, and the same timing of
       the release 1.1 database (run record Release 1.1 timed at 1.0 GHz)
   * - **Supply straps not compared.** The grid may change inside the
       block, but the M8 and M9 straps are the supply pins under the
       chip's bumps, and sign-off's pin comparison skips supply terminals.
     - serious
     - The straps are kept, and the grade's ``[frozen]`` table compares
       layers M8, V8 and M9 with the release 1.1 final DEF, beside pins,
       pin order and outline.
     - the grade's frozen check
   * - **Open row on a 900 MHz configuration.** A pending row that names a
       900 MHz configuration would turn a failing release 1.1 rebuild into
       SIGNOFF OPEN inside ``make signoff``.
     - serious
     - Pending rows name only the grade's configuration or its own checks.
     - the release run's ``--release`` on the release 1.1 configuration
   * - **Release of an open grade.** With the grade open, ``--release``
       fails, so the release could not be made as planned.
     - minor
     - An open grade is released from a ``--record`` run, and the README
       says that the grade is not signed off.
     - the release 1.2 run record

Review of release 1.3
---------------------

The plan of release 1.3, the full-drain power window and the register-file
clock gates, was read before the ECO was built, against the requirements,
the Design plan and the released design's files and figures.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Project gate on a macro clock pin.** ``uoq_clock_gate`` maps to
       ICGx1. Into a macro clock pin (25 fF) it gives about 202 ps of slew
       at TT and 154 ps of delay at SS, against sign-off's 60 ps clock-pin
       slew limit, so all eighteen pins would fail. Launch from the macro
       outputs would move about 150 ps later at SS, and capture at the
       macro inputs about 71 ps later at FF.
     - serious
     - The ECO places ICGx5 in place of the RTL's ICGx1 (the same
       function), behind each macro's own clock buffer. The pins arrive
       29 ps later at SS and 15 ps later at FF, which the macro outputs'
       setup and the macro inputs' hold margins take, and the hold rounds
       pad the few inputs that fall under 10 ps.
     - the ECO configurations' clocks, slack and electrical checks at SS,
       TT and FF in both grades; the clock-gate timing table of the run
       record Release 1.3 clock gates
   * - **Model windows on a gated clock.** The register-file model opens
       its hold-off window on the first ``wclk`` edge after its start.
       With ``wclk`` gated off through a core reset, the ``reset_apb`` run
       with ``hold_by=core_reset`` opens the window at the first write
       after the reset, counts it and fails.
     - serious
     - The ECO's model patch opens and closes the windows by time and
       counts enables only on the edges that occur. The ECO's
       configurations use the patched model.
     - the locked bench's twelve runs on the patched RTL and model, and
       gate-level simulation on each ECO netlist
   * - **Average power cannot be judged in the ECO's configuration.** The
       configuration must include the locked limits, whose power window
       is the bank phase, and an included key cannot be overridden. Its
       power figure is full-drain power, which cannot fall, so a goal of
       57.7 mW would fail by about 14 mW.
     - medium
     - Average power over the whole run is measured by sign-off's power
       check alone in its own configuration, on the released and on the
       ECO's databases inside ``make signoff``, and an own check holds it
       to the bound. The ECO's configuration bounds full-drain power to
       1.02 times the released figure.
     - ``make signoff`` of release 1.3, both power figures of both grades

One more fault was found by the record run of release 1.3, after the ECO
was built, and is listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Test enables on a delay cell's net.** The gate script joined each
       bank's test enables to the nearest net of the ``scan_en`` tree,
       measured with the earlier banks' new gates already on their nets,
       so the banks drew one another onto one net. At 900 MHz five banks
       went to a net that an HB1xp67 of the hold repair drives, and the
       test enables reached 0.72 ns of slew at SS against 0.32 ns.
     - serious
     - The script measures on the released database's pins and takes only
       nets that a BUF cell drives. Each bank then takes its own nearby
       leaf net; the worst test enable reads 247 ps at SS. The 1.0 GHz
       grade's choice and layout are unchanged.
     - sign-off's ``electrical`` check of both ECO configurations in the
       release run; run record Release 1.3 clock gates

Review of release 1.4
---------------------

The plan of release 1.4, the spare cells, was read against the
requirements, the Design plan and the files and figures of release 1.3.
Each row is a fault in the plan as first written, with the fix that the
ECO is built with.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Spare flop with a tied clock.** A spare SDFHx1 with its clock
       pin tied is a register that no clock reaches. Sign-off's
       ``constrained`` check fails on about 46 unclocked register pins,
       one for each full cluster, in every mode.
     - serious
     - Each spare flop's clock pin joins the nearest qualifying leaf net
       of the ``clk`` tree, one that clocks flops alone. D, SI and SE are
       tied low. Spare flops carry no dont_touch, because a dont_touch
       flop stops the tree builder.
     - each spare configuration's ``constrained``, ``clocks`` and
       ``frozen`` checks; the list of changed leaf nets in the run record
       of release 1.4
   * - **Rerouting takes the last picosecond of hold.** Release 1.3 keeps
       11.06 ps of hold at FF at 900 MHz and 11.0 ps at 1.0 GHz, against 10 ps. Routing the spares in among the
       released wires moves neighbouring nets and their coupling, and a
       picosecond of change on a hold path fails the release.
     - serious
     - Held-wire routing. Only the nets that the spares change are routed,
       and every other net keeps its wiring byte for byte. Hold is timed
       in every mode at every corner before any repair. The hold rounds of
       the release 1.1 ECO are a fallback, and a cell they add must be
       named in the exceptions of the ``[frozen]`` table.
     - the slack check at SS, TT and FF in every mode; the parasitics
       comparisons in the run record Release 1.4 held leaf nets
   * - **Regular grid beside the pin channels.** A grid outside the pin
       channels cannot keep every cell within 20 um of a whole cluster. A
       cell in the middle of a pin channel is about 14 um from either end
       of the macro row, before any distance along the row. A square grid
       whose rows are within reach leaves the centres of its squares too
       far, and a reach counted to the grid point leaves out the
       cluster's own extent.
     - serious
     - One channel cluster at mid-height of the macro row in each of the
       ten gaps. Elsewhere a staggered lattice of radius 14.5 um, which
       keeps 5.5 um of the 20 um for the cluster's extent and its
       distance to free sites (Design plan, section Spare cells).
     - the project's own reach check on each final DEF, which must be seen
       to fail on a bad input
   * - **Spare mix cannot repair hold.** Every change so far needed hold
       buffers (277 in release 1.1, 2 and 9 in release 1.3), but the
       planned mix had one buffer and no delay cell. A fix made from
       spares could not close the hold that it breaks.
     - medium
     - Three HB1xp67 in each full cluster and three in each channel
       cluster.
     - the spare list of each grade; the mix tables of the Design plan,
       section Spare cells

Five more faults were found while the ECO was built, the last three in
its first build (commit a5a4a5c, run record Release 1.4 spare cells), and
are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Held M2 wires over a spare flop.** A spare SDFHx1 has M2 of its
       own, pins and obstructions, on five of the row's tracks, and the
       held M2 wiring above fill is dense. A held wire on one of those
       shapes shorts the flop's M2, as does held M1 over the flop.
     - medium
     - The first build released such nets and routed them again (60 at
       900 MHz, 47 at 1.0 GHz). The grid script now places a flop only
       where no held M2 or M1 conflicts with its own shapes, a flop that
       the router still finds under a held wire gives up its site, and no
       held net is routed again. Where that pulls a cluster off its grid
       point and leaves cells beyond the reach, a fill-in cluster is
       added (7 at 900 MHz, 8 at 1.0 GHz).
     - the frozen check and the parasitics comparisons of the run record
       Release 1.4 held leaf nets; the reach check on each final DEF
   * - **Pins shut in by held wires.** The router found no access point
       for some spares' pins among the held wires.
     - low
     - A shut-in spare gives up its sites and the grid script places it
       again, attempt by attempt, until none is shut in; a spare in a
       violation with a held net does the same.
     - the placement log of each grade
   * - **Leaf nets routed again in full.** The first build took out the
       wiring of every leaf net that gained a spare flop and routed it
       again among the held wires. The new routes were longer, their
       sinks arrived 1.4 to 9.8 ps later at FF at 900 MHz, and hold fell
       to 6.44 ps.
     - serious
     - The leaf net keeps its wiring, held as the rest, and only a branch
       from the flop's clock pin to the nearest straight stretch of its
       wire is routed, with one via onto the wire (Design plan, section
       Spare cells). Hold at FF stays above 10 ps with no repair.
     - the slack check at SS, TT and FF in every mode; the leaf-net
       arrival tables of the run record Release 1.4 held leaf nets
   * - **Hold rounds move untouched nets.** The fallback hold rounds of the
       first build added 43 and 32 buffers, and their incremental router
       routed untouched nets again, the 900 MHz clock root among them.
     - serious
     - With the branches, no mode misses the 10 ps goal, and the hold
       rounds run only where one does; in the build they did not run.
     - the hold rounds' log of each grade; the parasitics comparisons
   * - **Capacitance moves on untouched nets.** The extraction counts the
       coupling of an untouched net to the ECO's new wires beside it, so
       the capacitance of those nets cannot stay equal to release 1.3's.
     - low
     - None can keep it equal while the spares have wires. The run record
       holds every untouched net to its resistors and reports the moved
       capacitance, and extracts the ECO's layout once more with the
       spares' nets set back to release 1.3's wiring, in which every
       untouched net equals release 1.3's, so that the new wires alone
       account for the moved capacitance.
     - ``make sp_parasitics``; the run record Release 1.4 held leaf nets
   * - **APB read data lost in a wait state.** An access whose setup phase
       is sampled in the last cycle of an APB reset waits one cycle for
       ``apb_pready``. The read data and error flag were loaded at the end
       of the setup phase and cleared on the next edge, so they were gone
       in the cycle in which ``apb_pready`` was high: a read of ``CTRL``
       completed with 0, and accesses to unmapped addresses without
       ``apb_pslverr``.
     - serious
     - The read data and error flag keep their values on every edge of an
       access phase with ``apb_pready`` low (Interface specification,
       section APB registers). Both grades are laid out anew from the
       mended RTL.
     - ``reset_apb`` run, accesses started in the cycle in which
       ``apb_presetn`` is released
   * - **Timing models optimistic at outputs.** The placement left port
       buffers up to 44 um from their pins, and the timing models leave
       out the wire from an output's buffer to its pin: 10.0 ps optimistic
       at ``tap_tdo`` in the first 1.0 GHz layout of the mended RTL.
     - serious
     - Output buffers go back beside their pins after placement (Design
       plan, section Size). Inputs stay: their arcs take in the
       wire.
     - ``make check-views``, model against timer at every probed port
   * - **Spare flops on leaf nets with little hold.** A spare flop makes
       every flop on its leaf net see the clock later; the first 1.0 GHz
       layout of the mended RTL fell to 9.56 ps of hold at FF.
     - serious
     - No spare flop joins a leaf net that clocks a flop with less than
       13 ps of hold at FF (Design plan, section Spare cells).
     - the spare stage's first timing check; sign-off slack at FF
   * - **Several banks on one scan-enable net.** The clock gates' test
       enables took the nearest net of the scan-enable tree, and five
       1.0 GHz banks took one, at 0.329 ns of slew at SS.
     - serious
     - A net of the scan-enable tree serves one bank at most.
     - sign-off ``electrical`` slew check
