# Osakaite-UOQ

Osakaite-UOQ is the micro-op queue of a wide out-of-order server core. It
takes groups of eight 64-bit micro-ops from decode, keeps them in nine 64x64
two-port register-file macros, fuses dependent compare-and-branch and
address-forming pairs into 96-bit micro-ops, and sends packed groups of up to
eight micro-ops to rename. The 600-bit fill bus of the fetch unit crosses the
block in two register stages. The block is flat, in ASAP7, at 900 MHz, with
scan, memory BIST through an IEEE 1149.1 TAP and APB registers. A 1.0 GHz
grade of the same block has the same outline, pins and top supply straps.
From release 1.3 on, the two clocks of each register file are gated by its
port enables, and from release 1.4 on each grade carries 63 or 64 clusters
of spare cells, so that a late fix can be made in the metal layers alone.

![Routed block by unit, spare clusters marked](runs/layout.png)

The routed block of release 1.4 at 900 MHz, 170.154 x 100.44 um, drawn by
`make sp_picture` from the layout of the record run of commit ffb773d,
which the release run rebuilt byte for byte (the 1.0 GHz grade is drawn
the same way in `runs/r21_layout_1000.png`).
Standard cells are coloured by unit: the fill-bus stages (orange) in their
regions at the west and east edges, the queue datapath (blue), the bank
wrappers (green) between the nine register files (grey, numbered by bank),
and control and test logic (purple) by the APB ports. The 1,097 spare
cells are marked in red: 46 full clusters on a staggered grid over the
open area, seven fill-in clusters where held wiring pushed a cluster off
its grid point, and ten small clusters at mid-height of the macro row, one
in each gap. Ports are ticks outside the die edge: the fill bus enters on
the west and leaves on the east, decode is on the north and rename on the
south. The supply grid and the signal wires are not drawn. Release 1.3's
layout, with its clock gates marked, is in `runs/r18_layout.png`.

**Release 1.4, commit 53fadd8: both grades signed off.** Release 1.4 adds
spare cells to each grade's release 1.3 database as an ECO (`eco/`,
`make sp_layout`). A full cluster holds 19 cells (inverters, NAND2, NOR2,
AND2, OR2, XNOR2, AO22, AO32, OAI22, a buffer, three hold buffers, a scan
flop and two tie cells), and a channel cluster 9, with no flop; every
standard cell has a whole cluster within 20 um (`doc/plan.rst`, Spare
cells): 63 clusters with 1,097 cells at 900 MHz and 64 with 1,096 at
1.0 GHz. Spare inputs are tied low in their own cluster, outputs are open
and each spare flop's clock pin is on the nearest flop-only leaf net of the
`clk` tree. Every net of release 1.3 keeps its wiring: the new nets are
routed with every other net held as special wiring and spliced back into
the DEF, and a leaf net that gains a spare flop keeps its wiring and gains
one branch and one via onto its own wire. Spare flops stand only where no
held wire crosses their own M2, and no hold round was needed; hold at FF
is 10.29 ps at 900 MHz and 10.78 ps at 1.0 GHz. Every untouched net keeps
its resistors, and with the ECO's own wires set back the extraction gives
release 1.3's parasitics for every one of them
(`runs/r21_held_leaf_nets.rst`). No cell of release 1.3 moves, resizes or
goes, and the RTL, constraints, pins and straps are unchanged. Each grade
has its own configuration with a frozen table against release 1.3's DEF
(`signoff/uoq_sp.toml`, `signoff/uoq_sp_1000.toml`) and a committed spare
list (`signoff/uoq_spares.csv`, `signoff/uoq_1000_spares.csv`). Full-drain
power rises by 0.1% at most, to 74.81 and 82.36 mW, and the
average power over the whole workload run by 0.1%, to 51.85 and
56.91 mW. `make signoff` builds and judges release 1.4 of both grades, and
`make signoff_1_3` judges release 1.3 as it was released. The record run
of commit ffb773d gave SIGNOFF PASS on `uoq-sp` and `uoq-sp-1000`, and
every own check, the spare reach, the equivalence with the patched RTL,
the views and the average power passed on both grades, with exit 0 after
76 min 17 s (`runs/r22_release_1_4_second.rst`). The release run,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
53fadd8, gave SIGNOFF PASS on `uoq-sp` and `uoq-sp-1000` (31 checks each,
record 19 of 19), and every own check, the spare reach, the equivalence
with the patched RTL, the views and the average power passed on both
grades, with exit 0 after 85 min 10 s; its final DEFs equal the record
run's. The commits after 53fadd8 change documents and run records only.
A first build of release 1.4 (commit a5a4a5c) routed the leaf nets that
gained a spare flop again in full and needed 43 and 32 hold buffers; it
is superseded (`runs/r19_spare_cells.rst`, `runs/r20_release_1_4.rst`).

**Release 1.3, commit 217e8c3: both grades signed off.** Release 1.3
gates `wclk` of each register file by the write enable at its `wen_in` and
`rclk` by the read enable at its `ren_in`, with `scan_en` as test enable,
as an ECO on each grade's released database: release 1.1 at 900 MHz and
release 1.2's grade at 1.0 GHz. Eighteen ICGx5 gates go into free sites of
the macros' pin channels behind each macro's clock buffer; the changed
nets are routed again, hold and setup are repaired and timed in every mode
at every corner, and fill, extraction, GDS and views follow (`eco/`,
`make cg_layout`). The RTL and the register-file model change only by
patches that make applies to copies (`eco/clock_gating_rtl.patch`,
`eco/clock_gating_model.patch`). Each grade's ECO has its own sign-off
configuration with that grade's limits and a frozen check against the
released DEF (`signoff/uoq_cg.toml`, `signoff/uoq_cg_1000.toml`). Average
power over the whole workload run falls by 28%, from 72.16 to 51.79 mW at
900 MHz and from 79.56 to 56.84 mW at 1.0 GHz, while full-drain power
stays within 1.02 times the release's (`runs/r17_clock_gates.rst`).
`make signoff_1_3` builds and judges release 1.3 of both grades as it was
released.
The record run of commit 5621251 gave SIGNOFF PASS on the 1.0 GHz grade's
ECO; on the 900 MHz ECO it failed only the slew of the gates' test
enables, which commit 6122c1e mends. The release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 217e8c3, gave
SIGNOFF PASS on `uoq-cg` and `uoq-cg-1000` (31 checks each, record 19 of
19), and every own check, the equivalence with the patched RTL, the check
of the views and the average-power check passed on both grades, in
88 min 20 s (`runs/r18_release_1_3.rst`). The commits from 217e8c3 to
c2a5ef6 change documents and run records only.

**Release 1.2, commit e5f268d: both grades signed off.** Release 1.2 adds a
1.0 GHz grade of the block in the same outline, with the same pins and the
same M8 and M9 supply straps, so that chip integration can swap in its
views without a change to the chip floorplan or bumps. The grade is a build
variant (`make GRADE=1000`, settings in `flow/grade_1000.mk`, constraints in
`constraints/uoq_1000`) of the frozen RTL, with its own sign-off
configuration `signoff/uoq_1000.toml`. Its hold repair after detailed
routing is part of its flow. `make signoff_1_2` builds and judges it as it
was released (`runs/r15_release_1_2.rst`).

**Release 1.1, commit eb6d039: signed off.** The 900 MHz grade. Release
1.1 adds 277 hold buffers to the finished 1.0 database as an ECO (`eco/`,
`make hold_eco`), so that the block keeps at least 10 ps of hold slack for
chip-level timing, and is judged by `signoff/uoq_eco.toml`
(`runs/r12_hold_eco.rst`). Release 1.2 rebuilt it byte for byte, and
release 1.3 rebuilds it from the same scripts with the same figures.

**Release 1.0, commit aadf6cf: signed off.** `make signoff_1_0` rebuilds
it and judges it with its own configuration `signoff/uoq.toml`
(`runs/r11_release.rst`). Its RTL, constraints, flow scripts and settings
are unchanged since, and `make` rebuilds its database from them. RTL is
frozen at commit 264d224 (one comment corrected since), and the outline is
fixed at a die of 170.154 x 100.44 um (17,090 um2). Release 1.3 changes
the RTL only by a patch applied to a copy (`eco/clock_gating_rtl.patch`).

**Power window.** Releases 1.0 to 1.2 were signed off with power and IR
drop averaged over the whole workload run. The specification's limits now
judge them at full drain, the bench's bank phase. Judged again on their
rebuilt databases, all three pass at full drain: 74.89 mW (1.0) and
74.93 mW (1.1), with 1.93% drop, and 82.49 mW (the 1.0 GHz grade, 2.08%
drop) against the 2.4% limit. Their power figures were recorded by runs
of the power and IR checks, and full sign-off runs of all three on the
release run's rebuilt databases then gave SIGNOFF PASS under the window
(`runs/r16_power_window.rst`). The whole-run average stays a figure of
its own.

## Targets and results

Figures of release 1.4 are from its release run of commit 53fadd8
(`runs/r22_release_1_4_second.rst`). They equal
those of the record run of commit ffb773d, which `runs/signoff.csv` holds,
but for the mutants of all modules at 900 MHz (100% in the record run). Those of
release 1.3 are from its release run
of commit 217e8c3
(`runs/r18_release_1_3.rst`). The project's own checks ran on each grade's
final netlist. Releases 1.1 and 1.2 are given in their run records and in
the run table `runs/runs.csv`.

| Target | Required | 900 MHz, 1.3 | 900 MHz, 1.4 | 1.0 GHz, 1.3 | 1.0 GHz, 1.4 | State |
|---|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, all five modes | setup slack >= 0 | +0.099 ns at 1.111 ns | +0.099 ns at 1.111 ns | +0.097 ns at 1.000 ns | +0.097 ns at 1.000 ns | met |
| Setup at TT and FF | >= 0 | +0.319 ns TT, +0.371 ns FF | +0.319 ns TT, +0.371 ns FF | +0.222 ns TT, +0.280 ns FF | +0.223 ns TT, +0.281 ns FF | met |
| Hold, all five modes at SS, TT and FF | >= 10 ps for chip-level timing | +11.1 ps FF, +16.8 ps TT, +25.1 ps SS | +10.3 ps FF, +16.9 ps TT, +25.4 ps SS | +11.0 ps FF, +17.2 ps TT, +29.6 ps SS | +10.8 ps FF, +17.2 ps TT, +29.6 ps SS | met |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 | 8.0 | 8.0 | 8.0 | met |
| Empty-queue latency | at most 5 cycles | 5 | 5 | 5 | 5 | met |
| Size | about 48,000 instances (estimate); the sign-off limits cap synthesis at 66,000 cells | 45,300 placed (94%), 32,803 cells at synthesis | 46,397 placed (97%) with 1,097 spares, 32,803 at synthesis | 46,156 placed (96%), 32,883 cells at synthesis | 47,252 placed (98%) with 1,096 spares, 32,883 at synthesis | met; WINDOW_DEPTH 24, neither padded nor cut, see `doc/plan.rst` |
| Spare cells | every standard cell within 20 um of a whole cluster | none | 63 clusters (7 fill-in), 1,097 cells, 94.0 um2 (1.5% of the cell area); farthest cell 19.58 um | none | 64 clusters (8 fill-in), 1,096 cells, 93.3 um2; farthest cell 19.74 um | met |
| SLVT share | at most 28% | 1.28% | 1.25% | 2.01% | 1.97% | met |
| Outline and pins | die 170.154 x 100.44 um; later releases keep 1.1's pins, pin order and M8/M9 straps | frozen check against 1.1: no change to pins, order, outline, placement, M8, V8, M9 | frozen check against 1.3: no change to pins, order, outline, placement, clock tree, netlist (spares excepted), M8, V8, M9 | frozen check against 1.2's grade: no change | frozen check against 1.3: no change | met |
| Scan | 24 chains within two flops | 289 or 290 flops, 17 lockup latches; shift simulation passes | the same chains, spare flops off them; passes | 289 or 290 flops, 15 lockup latches; passes | the same chains; passes | met |
| Memory BIST | March C- on nine macros through the TAP, with and without faults | gate-level BIST passes | passes | passes | passes | met |
| Reset | no control output unknown after reset | four-state check passes | passes | passes | passes | met |
| Full-drain power (bank phase), an estimate: macro power from a typical-only view | release 1.3 at most 1.02 times the grade's re-judged release, 1.4 at most 1.01 times 1.3 | 74.75 mW (at most 76.42) | 74.81 mW, 0.09% over 1.3 (at most 75.50) | 82.29 mW (at most 84.13) | 82.36 mW, 0.1% over 1.3 (at most 83.11) | met |
| Average power, whole workload run, an estimate as above | release 1.3 at least 20% below the grade's release, 1.4 at most 1.01 times 1.3 | 51.79 mW, 28.2% below release 1.1 (at most 57.7) | 51.85 mW, 0.1% over 1.3 (at most 52.31) | 56.84 mW, 28.6% below (at most 63.6) | 56.91 mW, 0.1% over 1.3 (at most 57.41) | met |
| Static IR drop at full drain, an estimate as above | 2.4% | 1.88% VDD, 1.91% VSS | 1.88% VDD, 1.91% VSS | 2.00% VDD, 1.95% VSS | 2.00% VDD, 1.95% VSS | met |
| IR drop at 1.25 times scan-shift power | 3% | 0.69% VDD, 0.74% VSS | 0.69% VDD, 0.74% VSS | 0.69% VDD, 0.73% VSS | 0.69% VDD, 0.73% VSS | met |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | clean | clean | clean | met |
| Slew, capacitance, fanout, clocks, constraints | within limits; clock pins within 60 ps slew | pass; macro clock pins at most 36.4 ps at TT, 53.6 ps at SS | pass; clock pins at most 34.1 ps at TT | pass; macro clock pins at most 37.6 ps at TT, 55.1 ps at SS | pass; clock pins at most 31.0 ps at TT | met |
| Equivalence with synthesis and RTL | proved | proved against the patched RTL | proved against the patched RTL | proved against the patched RTL | proved against the patched RTL | met |
| Bench, coverage, mutants | pass | pass on the patched RTL and model; mutants 96.7% of all, 95% of control | pass; mutants 96.7% of all, 95% of control, survivors 29 and 90 among release 1.1's three | pass; mutants 93.3% of all, 95% of control | pass; mutants 93.3% of all, 95% of control, survivors 3, 29 and 90 | met |
| Hand-off views | agree with the layout | passes (`make cg_check_views`) | passes (`make sp_check_views`) | passes | passes | met |
| Global route over the 25% reserve | reported | the release's route; only the changed nets rerouted | release 1.3's route, every net of it kept; the new nets and the branches to the spare flops routed among held wires | the release's route; only the changed nets rerouted | as at 900 MHz | reported |

Power, IR drop and the paths into and out
of the register files rest on the register file's typical-only Liberty
view and are estimates; the macro power, 45.1 of the 72.2 mW average of
release 1.1 and 24.7 of the 51.8 mW of release 1.3, is the largest part
of each power figure. The 1.0 GHz grade and both grades' ECOs derate the
macro at SS and FF by the kit's own corner spread (`doc/plan.rst`, 1.0 GHz
grade); release 1.1 carries the 10% derate only, and with the grade's
derates it would keep +74.6 ps of setup at SS (`runs/r13_paths_at_1ghz.rst`).

## Open items

- The bump pad size (16 um) and the block's place in the chip's bump array
  are assumptions that chip integration must confirm (`doc/integration.rst`).
- The global router exceeds its 25% reserve by 4,152 tracks on 3,531 gcell
  edges at 900 MHz and by 3,439 tracks on 3,296 edges in the 1.0 GHz grade,
  none short of real tracks; detailed routing ends clean in both
  (`runs/r08_static_drop_grid.rst`, `runs/r14_grade_1000.rst`). The clock
  gates' ECO reroutes only the nets it changes, and the spare ECO routes
  its new nets and branches among held wires and keeps every other net.
- The timing models differ from the timer on the routed database by up to
  7.7 ps on the safe side and 3.1 ps on the other at 900 MHz, and 6.7 ps and
  3.5 ps in the 1.0 GHz grade, within the bars of `make check-views`; the
  ECOs' views pass the same bars.
- In shift, `scan_en` holds each clock gate's test enable at 1, and the
  timer passes no clock edge through a gate so held: after the ECO no path
  into or out of a register file is timed in shift, by the flow's timer or
  by sign-off, whose timing facts of the shift mode hold no slack at a
  macro pin. No macro works in shift (its enables are held off and every
  flop takes its scan input). As a stand-in, `make clock_gate_timing
  GATE_MODES=shift GATE_FREE_SCAN_EN=1` times a superset of the shift
  paths with `scan_en` free: at least +12.2 ps (900 MHz) and +11.3 ps
  (1.0 GHz) of macro-input hold at FF (`runs/r17_clock_gates.rst`).
- The locked bench cannot see a clock gate whose enable is stuck at 1, since
  only the macro sees the extra edges. The extra gated-clock bench catches
  it (`make cg_gate_cases`), but an extra bench does not count at a
  release, so the release's mutant check would not. A test enable stuck at
  0 is seen by no bench, since `scan_en` is low in every bench run but the
  shift check, where the macros are idle.
- The untouched nets' capacitance cannot stay equal to release 1.3's while
  the spares have wires: 5,921 untouched nets at 900 MHz and 5,581 at
  1.0 GHz couple to the ECO's new wires beside them, by 0.01% at the
  median and at most 0.74 fF. Their wiring and resistors are release
  1.3's, and with the ECO's own wires set back the extraction gives
  release 1.3's parasitics for every untouched net
  (`runs/r21_held_leaf_nets.rst`).
- Hold at FF is 10.29 ps at 900 MHz, 0.77 ps under release 1.3's, since
  the sinks of each leaf net that gained a spare flop arrive up to 1.3 ps
  later at FF (2.3 ps at 1.0 GHz). The worst end is a fill-bus input
  whose capture flop is on such a net. The next change that loads a leaf
  net has 0.29 ps of hold to spend at 900 MHz before the goal.
- A spare flop may not lie under held wiring, so some clusters lie up to
  10.7 um (16.6 um at 1.0 GHz) from their grid points, and fill-in
  clusters cover the cells that this leaves beyond the reach: 63 and 64
  clusters instead of the lattice's 56. Two fill-in clusters of the
  1.0 GHz grade are of the channel mix, without a flop.
- 38 of the 53 spare flops at 900 MHz and 36 of the 52 at 1.0 GHz sit on
  leaf nets behind the design's own clock gates, which were the nearest
  flop-only leaf nets. A fix that needs a free-running flop must move its
  clock pin to an ungated leaf net in metal (`doc/integration.rst`,
  Release 1.4).
- The frozen tables cannot name the leaf nets that gained a spare flop:
  sign-off counts those changes under the spare flops' names and fails an
  exception that matches no change. The leaf nets are listed in
  `build/sp/placed.nets`, and the tables name the spares.
- The 10 ps of hold margin is judged on the block alone; no chip-level flat
  timing run has been made.
- Macro paths and macro power are estimates: the register file has a
  typical view only. The 1.0 GHz grade and the ECOs derate it by the kit's
  corner spread, which rests on the kit's cells and not on a characterized
  macro.
- The scan shift check judges each chain's length and inversion, not its
  flops' order; `make check-views` traces the order (`tests/README.rst`).
- Unknown BIST reads are flagged only in four-state simulation.
- The BIST pattern has not been run on a tester.

## Building

The tools the project needs are on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (pictures and checks), KLayout, Yosys, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds all results and is never committed. A target is redone when the
content of one of its inputs changes, not its date.

| Command | What it does |
|---|---|
| `make signoff` | release 1.4 of both grades from the sources, side by side: synthesis, layout to GDS and the hold ECO or hold rounds of each grade's release, the clock-gating ECO of release 1.3 on that database with the patched RTL's synthesis, then the spare-cell ECO on release 1.3's database with its GDS and hand-off views; then the whole sign-off run on `signoff/uoq_sp.toml` and `signoff/uoq_sp_1000.toml`, and beside it the own checks on each spare netlist, the spare reach, its equivalence with the patched RTL, `make check-views` on its views and the average power of release 1.3 and of release 1.4; fails if any part fails |
| `make signoff_1_3` | release 1.3 as it was released: the same builds without the spares, judged by `signoff/uoq_cg.toml` and `signoff/uoq_cg_1000.toml` with the own checks, equivalence, views and the average power of the released and the clock-gating database |
| `make signoff_1_2` | release 1.2 as it was released: both grades built the same way without the clock gates, judged by `signoff/uoq_eco.toml` and `signoff/uoq_1000.toml`, with the own checks on each grade's netlist |
| `make signoff_1000` | the 1.0 GHz grade of release 1.2 alone (with the release 1.1 database that its frozen check compares with) |
| `make signoff_1_0` | release 1.0: the 900 MHz layout without the ECO, judged by `signoff/uoq.toml` |
| `make GRADE=1000 <target>` | any target below for the 1.0 GHz grade, in `build/g1000` |
| `make hold_eco`, `make hold_eco_gds` | the hold ECO on the finished 1.0 database, into `build/eco`; with `GRADE=1000` the grade's hold rounds, into `build/g1000/eco` |
| `make cg_sources` | the RTL and register-file model of release 1.3: `eco/clock_gating_rtl.patch` and `eco/clock_gating_model.patch` applied to copies in `build/cg_src` |
| `make cg_layout`, `make cg_synth`, `make cg_views`, `make cg_equiv`, `make cg_check_views` | the clock-gating ECO on the grade's released database into `build/cg` (`build/g1000/cg` with `GRADE=1000`): gates, routing of the changed nets, hold rounds, fill, extraction and GDS; the patched RTL's synthesis; the ECO's views; its netlist against the patched RTL; its views held to its layout |
| `make sp_layout`, `make sp_views`, `make sp_equiv`, `make sp_check_views`, `make sp_reach` | the spare-cell ECO on the grade's release 1.3 database into `build/sp` (`build/g1000/sp` with `GRADE=1000`): the grid with its fill-in clusters and placement among held wires, routing of the new nets and of the branches to the spare flops, the splice, the first timing check and the fallback hold rounds, which run only under the 10 ps goal, fill, extraction, GDS and the spare list; its views; its netlist against the patched RTL; its views held to its layout; the spare reach check |
| `make sp_changes`, `make sp_parasitics`, `make sp_leaf_arrivals`, `make sp_picture` | for the run record: the cells and nets that the spares added or changed; the untouched nets' parasitics against release 1.3's, on the final extraction and on one with the spares' nets set back to release 1.3's wiring; the clock arrival of every sink of the leaf nets that gained a spare flop; the layout with the spares marked |
| `make cg_changes`, `make cg_picture` | the cells and nets that the ECO added or changed against the released DEF; the ECO's layout drawn with its gates marked |
| `make clock_gate_timing` | macro clock-pin arrival and slew, the worst macro-input setup and hold, macro-output setup and hold and gate-enable checks, in every mode at SS, TT and FF, one corner a session; `GATE_LAYOUT` names another layout, such as the released database |
| `make average_power_cg-900`, `make average_power_sp-900` (and `-1000`) | average power over the whole workload run of a grade's release and its clock-gating database, or of release 1.3 and release 1.4, each from sign-off's power check alone, and the check of the later figure against its share and bound; `make average-released-1.0` measures release 1.0 |
| `make cg_gate_cases` | the gated-clock bench on the patched sources and on copies with either gate's enable tied high, which must fail |
| `make macro_derates` | the grade's register file derates from the kit's Liberty |
| `make macro_derate_study` | release 1.1 timed with the grade's derates at its own period |
| `make synth` | synthesis at the SS corner into `build/synth/uoq.v` |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitch, detailed placement |
| `make route` | clock trees, global and detailed routing, the slew ECO, fill, final database, netlist, parasitics and GDS |
| `make views` | hand-off views under `build/pnr/views` (below); with `VIEW_FROM=build/eco` those of the ECO's database, under `build/eco/views` |
| `make check-views` | the views held to the layout they came from (`VIEW_FROM` as above) |
| `make own-checks` | scan shift through every chain, four-state reset, gate-level BIST through the TAP, SLVT share and the drop at scan-shift power, on the final netlist |
| `make own-cases` | each own check on a bad input, which must fail |
| `make mutant-proofs` | the proofs behind the surviving mutants |
| `make check_floorplan`, `make check_placed` | the project's floorplan and scan rule check |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or stitched netlist with the RTL |
| `make ir_estimate` | the flow's static drop estimate of a stage |
| `make readme_picture` | the picture above |
| `make ci` | the test command of continuous integration (`.ci/run`) |

`make ci` runs three parts side by side, which share no file: `signoff run
signoff/uoq.toml --only lock,design,bench,mutants,coverage` and, on the
patched RTL and model of release 1.3, `signoff run signoff/uoq_cg.toml
--only design,bench`; for the 900 MHz grade synthesis, the flow through
global placement and chain stitch, the floorplan and scan rule check,
equivalence of the stitched netlist with the RTL and `signoff run --early`
on the stitched DEF; and the same for the 1.0 GHz grade with
`signoff/uoq_1000.toml`. Release 1.4 shares the patched RTL and model of
release 1.3. The ECOs' layouts and their netlists' equivalence are left to
`make signoff`, since they need each grade's finished release database,
which CI does not build. CI passed on a clean clone with an empty home
folder in 12 min 30 s at commit cad66ce on the idle machine after the
release run of release 1.4 (`runs/r22_release_1_4_second.rst`); earlier
timings are in `runs/r20_release_1_4.rst` and `runs/r18_release_1_3.rst`.

### Hand-off views

`make views VIEW_FROM=build/eco` writes the release 1.1 views under
`build/eco/views` (`make views` alone, those of release 1.0 under
`build/pnr/views`, and `make GRADE=1000 grade_views` those of the 1.0 GHz
grade under `build/g1000/eco/views`): `uoq.gds`; `uoq.odb` and
`uoq.def`; the final scan-inserted netlist `uoq.v`; `uoq_SS.spef`,
`uoq_TT.spef` and `uoq_FF.spef` (one extraction, since the kit has one set
of rules); the abstract `uoq.lef`; timing models `uoq_SS.lib`, `uoq_TT.lib`
and `uoq_FF.lib` with the ports' setup, hold and clock-to-output against
`clk`, `apb_pclk` and `tap_tck` and the supply pins; the SDC of each mode
(`uoq_func.sdc`, `uoq_shift.sdc`, `uoq_capture.sdc`, `uoq_mbist.sdc`,
`uoq_tap.sdc`) as the timer writes them; and the chain order
`uoq_scan_chains.txt` with its STIL description `uoq_scan.stil`.
`make cg_views` (with `GRADE=1000` for the grade) writes the views of
release 1.3 under `build/cg/views` and `build/g1000/cg/views`, and `make
sp_views` those of release 1.4 under `build/sp/views` and
`build/g1000/sp/views`, with the same files and names.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `uoq` |
| `model/` | behavioural model of the register-file macro |
| `tb/` | testbench and reference model |
| `tests/` | benches, bad inputs and proofs of the project's own checks |
| `constraints/` | SDC for each mode; `uoq_1000/` those of the 1.0 GHz grade with its register file derates; `uoq_cg/` those of the 900 MHz clock-gating ECO, which time the register file with the same derates |
| `designs/` | design descriptions of the 1.0 GHz grade and of each grade's clock-gating ECO |
| `flow/` | layout scripts, one per stage, and their settings; `grade_1000.mk` for the 1.0 GHz grade |
| `eco/` | the hold ECO of release 1.1 and the grade's hold rounds; the clock-gating ECO of release 1.3: its RTL and model patches, layout scripts and settings; the spare-cell ECO of release 1.4: the mix, placement, held-wire routing and settings |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configurations of each release and grade, the specification's limits, the average-power measurement, bump sources, chain order, the spare lists |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface specification, design review, integration notes, test notes |
| `runs/` | run table, run records and the sign-off record `signoff.csv` |
