# Osakaite-UOQ

Osakaite-UOQ is the micro-op queue of a wide out-of-order server core. It
takes groups of eight 64-bit micro-ops from decode, keeps them in nine 64x64
two-port register-file macros, fuses dependent compare-and-branch and
address-forming pairs into 96-bit micro-ops, and sends packed groups of up to
eight micro-ops to rename. The 600-bit fill bus of the fetch unit crosses the
block in two register stages. The block is flat, in ASAP7, at 900 MHz, with
scan, memory BIST through an IEEE 1149.1 TAP and APB registers. A 1.0 GHz
grade of the same block has the same outline, pins and top supply straps.
The two clocks of each register file are gated by its port enables, and
each grade carries about 60 clusters of spare cells, so that a late fix can
be made in the metal layers alone.

![Routed block by unit, spare clusters marked](runs/layout.png)

The routed block of release 1.5 at 900 MHz, 170.154 x 100.44 um, drawn by
`make sp_picture` from the layout of the record run of commit 8956a22
(the 1.0 GHz grade is drawn the same way in `runs/r23_layout_1000.png`).
Standard cells are coloured by unit: the fill-bus stages (orange) in their
regions at the west and east edges, the queue datapath (blue), the bank
wrappers (green) between the nine register files (grey, numbered by bank),
and control and test logic (purple) by the APB ports. The 1,030 spare
cells are marked in red: clusters on a staggered grid over the open area,
fill-in clusters where held wiring pushed a cluster off its grid point,
and small clusters at mid-height of the macro row, in its gaps. Ports are
ticks outside the die edge: the fill bus enters on the west and leaves on
the east, decode is on the north and rename on the south. The fill bus's
wires are drawn in light orange; the supply grid and the other signal
wires are not drawn.

**Release 1.5, commit 82bb4df: both grades signed off.** Release 1.5 mends
the APB registers: an access whose access phase waits for `apb_pready`, as
one does that starts in the cycle in which `apb_presetn` is released, now
completes with its read data and error flag, which are kept through every
access cycle with `apb_pready` low (Interface specification, section APB
registers).
The fix gives each of the 33 read-data and error-flag registers a hold
path, at least one gate each, where a full spare cluster has one AO22 and
one AO32, so it is not a metal-only change: both grades are laid out anew
from the mended RTL by the stages of release 1.4, namely synthesis, layout
to GDS with the slew repair, the hold ECO (hold rounds at 1.0 GHz), the
clock-gating ECO with its patched RTL, and the spare-cell ECO, each stage
on the previous one's database. Every layer changes, so the views of
release 1.5 replace all of release 1.4's; the outline, the pins, their
order and the M8, V8 and M9 straps are those of release 1.4 (the floorplan
DEFs of both commits are equal in these sections, and each ECO's frozen
check keeps them). Four changes to the stages came with the new layout:

- Output buffers go back beside their pins after placement. The timing
  models leave out the wire from an output's buffer to its pin, and in the
  first layout of the mended RTL they were 5.1 ps (900 MHz) and 10.0 ps
  (1.0 GHz) optimistic, over the 5 ps bar of `make check-views`.
- A spare flop keeps off a leaf net that clocks a flop with less than
  13 ps of hold slack at FF; in the first layout the 1.0 GHz grade fell to
  9.56 ps at FF and needed hold buffers.
- A spare tie cell that no input is nearest to keeps its output open.
- Each net of the scan-enable tree serves one bank's clock gates at most;
  five banks on one net gave their test enables 0.329 ns of slew at SS.

The record run of commit 8956a22 gave SIGNOFF PASS on `uoq-sp` and
`uoq-sp-1000`, and every own check, the spare reach, the equivalence with
the patched RTL, the views and the average power passed on both grades;
the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of commit 82bb4df, gave SIGNOFF PASS on both (31 checks each, record 19 of 19) with every
own check passing and exit 0 after 62 min 44 s; its eight final DEFs
equal the record run's (`runs/r23_release_1_5.rst`). The
commits after 82bb4df change documents, run records, the tool notes and
the stamp rule of the Makefile, and add a switch for trials of the clock
tree that is off by default; none changes a layout. The report targets
that release 1.5 had not run, and the trace of its 900 MHz average power,
ran on the record run's build from commit 78555ac, and the sign-off of
the earlier stages on a copy of it from commit 056bf3e
(`runs/r24_release_1_5_reports.rst`).
Hold at FF is 10.39 ps at 900 MHz and 11.04 ps at 1.0 GHz with no hold
round in the spare stage. Average power over the whole workload run is
52.41 mW at 900 MHz, 1.1% above release 1.4's 51.85 mW, and 56.28 mW
at 1.0 GHz, 1.1% below release 1.4's 56.91 mW (Open items).

**Earlier releases.** Each was signed off by `make signoff` at its own
commit, under the release bars, and rebuilds from that commit. Their
layouts carry the APB fault that release 1.5 mends.

| Release | Commit | Content | Run records |
|---|---|---|---|
| 1.4 | 53fadd8 | spare cells added to release 1.3 by an ECO, every net of 1.3 kept (a first build, a5a4a5c, is superseded) | `runs/r21_held_leaf_nets.rst`, `runs/r22_release_1_4_second.rst` |
| 1.3 | 217e8c3 | register-file clock gates added to each grade by an ECO, with the RTL and model patched on copies | `runs/r17_clock_gates.rst`, `runs/r18_release_1_3.rst` |
| 1.2 | e5f268d | the 1.0 GHz grade in the same outline, pins and straps | `runs/r14_grade_1000.rst`, `runs/r15_release_1_2.rst` |
| 1.1 | eb6d039 | 277 hold buffers added to release 1.0 by an ECO, for 10 ps of hold | `runs/r12_hold_eco.rst` |
| 1.0 | aadf6cf | the 900 MHz layout | `runs/r11_release.rst` |

Releases 1.0 to 1.2 were signed off with power and IR drop averaged over
the whole workload run; judged again at full drain, the bench's bank
phase, which the specification's limits now use, all three passed
(`runs/r16_power_window.rst`). The RTL was frozen at commit 264d224 and
has changed once since, for the APB fault (commit e82f50f); the outline
is fixed at a die of 170.154 x 100.44 um (17,090 um2). The clock gates
change the RTL and the register-file model only by patches that make
applies to copies (`eco/clock_gating_rtl.patch`,
`eco/clock_gating_model.patch`).

## Targets and results

Figures of release 1.5 are from its record run, `make judge_900 judge_1000
SIGNOFF_FLAGS=--record` on the build of commit 8956a22, which
`runs/signoff.csv` holds (`runs/r23_release_1_5.rst`); those of release
1.4 are from its release run of commit 53fadd8
(`runs/r22_release_1_4_second.rst`). The project's own checks ran on each
grade's final netlist. Earlier releases are given in their run records and
in the run table `runs/runs.csv`.

| Target | Required | 900 MHz, 1.4 | 900 MHz, 1.5 | 1.0 GHz, 1.4 | 1.0 GHz, 1.5 | State |
|---|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, all five modes | setup slack >= 0 | +0.099 ns at 1.111 ns | +0.144 ns at 1.111 ns | +0.097 ns at 1.000 ns | +0.089 ns at 1.000 ns | met |
| Setup at TT and FF | >= 0 | +0.319 ns TT, +0.371 ns FF | +0.304 ns TT, +0.362 ns FF | +0.223 ns TT, +0.281 ns FF | +0.217 ns TT, +0.280 ns FF | met |
| Hold, all five modes at SS, TT and FF | >= 10 ps for chip-level timing | +10.3 ps FF, +16.9 ps TT, +25.4 ps SS | +10.4 ps FF, +15.5 ps TT, +23.4 ps SS | +10.8 ps FF, +17.2 ps TT, +29.6 ps SS | +11.0 ps FF, +16.0 ps TT, +26.5 ps SS | met |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 | 8.0 | 8.0 | 8.0 | met |
| Empty-queue latency | at most 5 cycles | 5 | 5 | 5 | 5 | met |
| APB access that waits for `apb_pready` | completes with its read data and error flag (Interface specification) | fails: read data and error flag lost | passes (`reset_apb` run) | fails | passes | met in 1.5 |
| Size | about 48,000 instances (estimate); the sign-off limits cap synthesis at 66,000 cells | 46,397 placed (97%) with 1,097 spares | 47,240 placed (98%) with 1,030 spares, 32,782 cells at synthesis | 47,252 placed (98%) with 1,096 spares | 47,574 placed (99%) with 1,011 spares, 32,985 cells at synthesis | met; WINDOW_DEPTH 24, neither padded nor cut, see `doc/plan.rst` |
| Spare cells | every standard cell within 20 um of a whole cluster | 63 clusters (7 fill-in), 1,097 cells; farthest cell 19.58 um | 60 clusters (4 fill-in), 1,030 cells; farthest cell 19.58 um | 64 clusters (8 fill-in), 1,096 cells; farthest cell 19.74 um | 59 clusters (3 fill-in), 1,011 cells; farthest cell 19.49 um | met |
| SLVT share | at most 28% | 1.25% | 1.49% | 1.97% | 1.05% | met |
| Outline and pins | die 170.154 x 100.44 um; later releases keep 1.1's pins, pin order and M8/M9 straps | frozen check against 1.3 | floorplan equal to 1.4's in die, pins and straps; frozen check of each stage against the one before: no change to pins, order, outline, M8, V8, M9 | frozen check against 1.3 | as at 900 MHz | met |
| Scan | 24 chains within two flops | 289 or 290 flops, 17 lockup latches; passes | 289 or 290 flops, 11 lockup latches; shift simulation passes | 289 or 290 flops, 15 lockup latches; passes | 289 or 290 flops, 8 lockup latches; passes | met |
| Memory BIST | March C- on nine macros through the TAP, with and without faults | passes | gate-level BIST passes | passes | passes | met |
| Reset | no control output unknown after reset | passes | four-state check passes | passes | passes | met |
| Full-drain power (bank phase), an estimate: macro power from a typical-only view | the spare stage at most 1.01 times the clock-gated stage it is built on | 74.81 mW (at most 75.50) | 75.45 mW (at most 75.50; clock-gated stage 75.39) | 82.36 mW (at most 83.11) | 81.69 mW (at most 82.42; clock-gated stage 81.61) | met |
| Average power, whole workload run, an estimate as above | the spare stage at most 1.01 times the clock-gated stage | 51.85 mW (at most 52.31) | 52.41 mW, 1.1% over 1.4 (at most 52.87; clock-gated stage 52.35) | 56.91 mW (at most 57.41) | 56.28 mW, 1.1% under 1.4 (at most 56.76; clock-gated stage 56.20) | met; 1.4's bound of 52.31 mW is missed at 900 MHz: the clock tree doubled (Open items) |
| Static IR drop at full drain, an estimate as above | 2.4% | 1.88% VDD, 1.91% VSS | 1.81% VDD, 1.81% VSS | 2.00% VDD, 1.95% VSS | 1.87% VDD, 2.06% VSS | met |
| IR drop at 1.25 times scan-shift power | 3% | 0.69% VDD, 0.74% VSS | within 3%; worst rail VSS at 0.733% or 0.735% (one a grade, run side by side) | 0.69% VDD, 0.73% VSS | as at 900 MHz | met |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | clean | clean | clean | met |
| Slew, capacitance, fanout, clocks, constraints | within limits; clock pins within 60 ps slew | pass; clock pins at most 34.1 ps at TT | pass; clock pins at most 31.2 ps at TT | pass; clock pins at most 31.0 ps at TT | pass; clock pins at most 36.7 ps at TT | met |
| Equivalence with synthesis and RTL | proved | proved against the patched RTL | proved against the patched mended RTL | proved | proved | met |
| Bench, coverage, mutants | pass | pass; mutants 96.7% of all, 95% of control | pass; mutants 100% of all and of control | pass; mutants 93.3% of all, 95% of control | pass; mutants 100% of all and of control | met |
| Hand-off views | agree with the layout | passes | passes (`make sp_check_views`); models at most 1.3 ps optimistic and 6.4 ps pessimistic over both grades | passes | passes | met |
| Global route over the 25% reserve | reported | release 1.3's route kept | 4,540 tracks on 4,229 gcell edges, none short of real tracks; detailed routing clean | release 1.3's route kept | 3,096 tracks on 2,880 edges | reported |

Power, IR drop and the paths into and out of the register files rest on
the register file's typical-only Liberty view and are estimates; the macro
power is the largest part of each power figure. Both grades' ECO stages
derate the macro at SS and FF by the kit's own corner spread
(`doc/plan.rst`, 1.0 GHz grade).

## Open items

- The bump pad size (16 um) and the block's place in the chip's bump array
  are assumptions that chip integration must confirm (`doc/integration.rst`).
- The global router exceeds its 25% reserve by 4,540 tracks on 4,229 gcell
  edges at 900 MHz and by 3,096 tracks on 2,880 edges at 1.0 GHz, none
  short of real tracks; detailed routing ends clean in both.
- Average power over the whole workload run at 900 MHz is 52.41 mW, 1.1%
  over release 1.4's 51.85 mW, and misses release 1.4's bound of 52.31 mW;
  it meets the spare stage's bound on this layout, 1.01 times the
  clock-gated stage (52.87 mW). The cause is the clock tree: on the same
  netlist and, but for the output buffers, the same placement as the
  first layout of the mended RTL (51.47 mW), the timing-driven tree
  builder built the 900 MHz tree of `clk` from 739 buffers in place of
  365, and their power rose by 0.98 mW. A trial that builds the tree on
  the clock alone (`make cg_build_900 CTS_DATA_PATHS=0`) made it of 354
  buffers, and the clock-gated stage measured 51.34 mW with +125.1 ps of
  setup at SS; it was not carried through the spare stage or signed off,
  and release 1.5 keeps its tree (`runs/r24_release_1_5_reports.rst`).
  The 1.0 GHz tree has 332 buffers.
- Hold at FF is 10.39 ps at 900 MHz; the worst end is a scan path between
  two fill-bus flops (`u_fill.stage2[29]` to `u_fill.stage2[22]`). The
  next change that loads a leaf net has 0.39 ps of hold to spend before
  the goal.
- The timing models differ from the timer on the routed database by at
  most 1.3 ps where the model is optimistic (late clock-to-output of
  `fill_out[0]` at SS) and 6.4 ps where it is the safer (hold of
  `ren_ready` at SS), over both grades, within the 5 ps and 10 ps bars of
  `make check-views`. Input buffers stay where placement leaves them, up to
  44 um from their pins; an input's arc takes in that wire.
- In shift, `scan_en` holds each clock gate's test enable at 1, and the
  timer passes no clock edge through a gate so held: no path into or out
  of a register file is timed in shift, by the flow's timer or by
  sign-off, whose timing facts of the shift mode hold no slack at a macro
  pin. No macro works in shift (its enables are held off and every flop
  takes its scan input). As a stand-in, `make clock_gate_timing
  GATE_MODES=shift GATE_FREE_SCAN_EN=1` times a superset of the shift
  paths with `scan_en` free; on release 1.5 every slack is positive, and
  the least at a macro is 12.8 ps of input hold at FF at 900 MHz
  (`runs/r24_release_1_5_reports.rst`).
- The locked bench cannot see a clock gate whose enable is stuck at 1, since
  only the macro sees the extra edges. The extra gated-clock bench catches
  it (`make cg_gate_cases`), but an extra bench does not count at a
  release, so the release's mutant check would not; the extra bench
  passed on release 1.5's patched sources and failed with either gate's
  enable tied high. A test enable stuck at 0 is seen by no bench, since `scan_en` is low in every bench run but the
  shift check, where the macros are idle.
- The untouched nets' capacitance cannot stay equal to the clock-gated
  stage's while the spares have wires, since they couple to the ECO's new
  wires. `make sp_parasitics` and `make sp_leaf_arrivals`, which measure
  that and the later clock arrival on the leaf nets that gained a spare
  flop, ran on release 1.5 (`runs/r24_release_1_5_reports.rst`): every
  untouched net keeps its resistors, and equals the clock-gated stage's
  with the spares' new wires set back; the sinks of those leaf nets are
  clocked up to 2.22 ps later at FF (900 MHz) and 1.98 ps (1.0 GHz),
  against 1.29 ps in release 1.4, which sign-off's hold at FF includes.
- A spare flop may not lie under held wiring, nor on a leaf net that
  clocks a flop with less than 13 ps of hold at FF; that rule leaves out
  188 of 477 flop-only leaf nets at 900 MHz and 159 of 283 at 1.0 GHz.
  Fill-in clusters cover the cells that displaced clusters leave beyond
  the reach: 4 and 3 of them in release 1.5.
- 37 of the 49 spare flops at 900 MHz and 33 of the 48 at 1.0 GHz sit on
  leaf nets behind the design's own clock gates. A fix that needs a
  free-running flop must move its clock pin to an ungated leaf net in
  metal (`doc/integration.rst`, Release 1.4).
- The frozen tables cannot name the leaf nets that gained a spare flop:
  sign-off counts those changes under the spare flops' names and fails an
  exception that matches no change. The leaf nets are listed in
  `build/sp/placed.nets`, and the tables name the spares.
- `make signoff_1_3`, `make signoff_1_2`, `make signoff_1000` and
  `make signoff_1_0` judge the earlier stages of the release 1.5 layout
  with the configurations of those releases. Run on a copy of the record
  build, every check passed on every stage but `record`, which compares
  the figures with those recorded for the earlier releases' layouts, and
  fails on each (`runs/r24_release_1_5_reports.rst`). On a build older
  than its checkout, `make signoff_1_3` laid out the first stages and the
  hold ECO again, to the same DEFs, because make still brings the stages
  before a database that `-o` keeps up to date; why the first stage was
  out of date was not found.
- The 10 ps of hold margin is judged on the block alone; no chip-level
  flat timing run has been made.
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
| `make signoff` | release 1.5 of both grades from the sources, side by side: synthesis, layout to GDS and the hold ECO (hold rounds at 1.0 GHz), the clock-gating ECO on that database with the patched RTL's synthesis, then the spare-cell ECO on the clock-gated database with its GDS and hand-off views; then the whole sign-off run on `signoff/uoq_sp.toml` and `signoff/uoq_sp_1000.toml`, and beside it the own checks on each spare netlist, the spare reach, its equivalence with the patched RTL, `make check-views` on its views and the average power of the clock-gated and the spare stage; fails if any part fails |
| `make signoff_1_3` | the clock-gated stage of both grades, judged by release 1.3's configurations `signoff/uoq_cg.toml` and `signoff/uoq_cg_1000.toml` with the own checks, equivalence, views and the average power of the hold-ECO and the clock-gated stage (run on release 1.5: all but `record` pass) |
| `make signoff_1_2` | the hold-ECO stage of both grades, judged by release 1.2's configurations `signoff/uoq_eco.toml` and `signoff/uoq_1000.toml`, with the own checks on each grade's netlist (run on release 1.5: all but `record` pass) |
| `make signoff_1000` | the 1.0 GHz grade's hold stage alone, with the 900 MHz hold stage that its frozen check compares with (its part of `make signoff_1_2` ran on release 1.5) |
| `make signoff_1_0` | the 900 MHz layout without the ECO, judged by release 1.0's configuration `signoff/uoq.toml` (run on release 1.5: all but `record` pass) |
| `make GRADE=1000 <target>` | any target below for the 1.0 GHz grade, in `build/g1000` |
| `make hold_eco`, `make hold_eco_gds` | the hold ECO on the finished 1.0 database, into `build/eco`; with `GRADE=1000` the grade's hold rounds, into `build/g1000/eco` |
| `make cg_sources` | the RTL and register-file model of release 1.3: `eco/clock_gating_rtl.patch` and `eco/clock_gating_model.patch` applied to copies in `build/cg_src` |
| `make cg_layout`, `make cg_synth`, `make cg_views`, `make cg_equiv`, `make cg_check_views` | the clock-gating ECO on the grade's released database into `build/cg` (`build/g1000/cg` with `GRADE=1000`): gates, routing of the changed nets, hold rounds, fill, extraction and GDS; the patched RTL's synthesis; the ECO's views; its netlist against the patched RTL; its views held to its layout |
| `make sp_layout`, `make sp_views`, `make sp_equiv`, `make sp_check_views`, `make sp_reach` | the spare-cell ECO on the grade's clock-gated database into `build/sp` (`build/g1000/sp` with `GRADE=1000`): the grid with its fill-in clusters and placement among held wires, routing of the new nets and of the branches to the spare flops, the splice, the first timing check and the fallback hold rounds, which run only under the 10 ps goal, fill, extraction, GDS and the spare list; its views; its netlist against the patched RTL; its views held to its layout; the spare reach check |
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
which CI does not build. CI passed on a clean clone of commit 8956a22 with
an empty home folder in 9 min 58 s, run at lower priority while the
layouts of release 1.5 were built beside it (`runs/r23_release_1_5.rst`);
the commits after 8956a22 change no file that CI reads but the sign-off
record, which CI does not judge. Earlier timings are in the run records of
releases 1.3 and 1.4.

### Hand-off views

`make sp_views` (with `GRADE=1000` for the grade) writes the hand-off
views of release 1.5 under `build/sp/views` and `build/g1000/sp/views`:
`uoq.gds`; `uoq.odb` and `uoq.def`; the final scan-inserted netlist
`uoq.v`; `uoq_SS.spef`, `uoq_TT.spef` and `uoq_FF.spef` (one extraction,
since the kit has one set of rules); the abstract `uoq.lef`; timing models
`uoq_SS.lib`, `uoq_TT.lib` and `uoq_FF.lib` with the ports' setup, hold and
clock-to-output against `clk`, `apb_pclk` and `tap_tck` and the supply
pins; the SDC of each mode (`uoq_func.sdc`, `uoq_shift.sdc`,
`uoq_capture.sdc`, `uoq_mbist.sdc`, `uoq_tap.sdc`) as the timer writes
them; and the chain order `uoq_scan_chains.txt` with its STIL description
`uoq_scan.stil`. The earlier stages' views are written the same way:
`make views` (the layout under `build/pnr/views`), `make views
VIEW_FROM=build/eco` (the hold stage), `make GRADE=1000 grade_views` and
`make cg_views`.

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
