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
port enables.

![Routed block by unit](runs/layout.png)

The routed block of release 1.3 at 900 MHz, 170.154 x 100.44 um, drawn by
`make cg_picture` from the layout of the release run of commit 217e8c3
(the record run's layout is drawn in `runs/r17_layout.png`). Standard
cells are coloured by unit:
the fill-bus stages (orange) in their regions at the west and east edges,
the queue datapath (blue), the bank wrappers (green) between the nine
register files (grey, numbered by bank), and control and test logic
(purple) by the APB ports. The eighteen register-file clock gates of
release 1.3 are the red squares at the north end of each macro's pin
channel. Ports are ticks outside the die edge: the fill bus enters on the
west and leaves on the east, decode is on the north and rename on the
south. The supply grid and the signal wires are not drawn. The 1.0 GHz
grade of release 1.2 is drawn the same way in `runs/r14_layout.png`.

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
`make signoff` builds and judges release 1.3 of both grades, and
`make signoff_1_2` judges release 1.2 as it was released.
The record run of commit 5621251 gave SIGNOFF PASS on the 1.0 GHz grade's
ECO; on the 900 MHz ECO it failed only the slew of the gates' test
enables, which commit 6122c1e mends. The release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 217e8c3, gave
SIGNOFF PASS on `uoq-cg` and `uoq-cg-1000` (31 checks each, record 19 of
19), and every own check, the equivalence with the patched RTL, the check
of the views and the average-power check passed on both grades, in
88 min 20 s (`runs/r18_release_1_3.rst`). Commits after 217e8c3 change
documents and run records only.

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

Figures of release 1.3 are from its release run of commit 217e8c3
(`runs/r18_release_1_3.rst`); the figures of `runs/signoff.csv` that the
run compared with are from the record run of commit 5621251. Those of 1.1
and 1.2 are from their release runs, except
full-drain power and IR drop (`runs/r16_power_window.rst`). The project's
own checks ran on each grade's final netlist.

| Target | Required | 900 MHz, 1.1 | 900 MHz, 1.3 | 1.0 GHz, 1.2 | 1.0 GHz, 1.3 | State |
|---|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, all five modes | setup slack >= 0 | +0.106 ns at 1.111 ns | +0.099 ns at 1.111 ns | +0.097 ns at 1.000 ns | +0.097 ns at 1.000 ns | met |
| Setup at TT and FF | >= 0 | +0.319 ns TT, +0.371 ns FF | +0.319 ns TT, +0.371 ns FF | +0.221 ns TT, +0.280 ns FF | +0.222 ns TT, +0.280 ns FF | met |
| Hold, all five modes at SS, TT and FF | >= 10 ps for chip-level timing | +11.0 ps FF, +16.8 ps TT, +24.5 ps SS | +11.1 ps FF, +16.8 ps TT, +25.1 ps SS | +11.0 ps FF, +17.2 ps TT, +29.6 ps SS | +11.0 ps FF, +17.2 ps TT, +29.6 ps SS | met |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 (`+test=workload`) | 8.0 | 8.0 | 8.0 | met |
| Empty-queue latency | at most 5 cycles | 5 (`+test=latency`) | 5 | 5 | 5 | met |
| Size | about 48,000 instances (estimate); the sign-off limits cap synthesis at 66,000 cells | 45,280 placed (94%), 32,798 cells at synthesis | 45,300 placed (94%), 32,803 cells at synthesis | 46,129 placed (96%), 32,840 cells at synthesis | 46,156 placed (96%), 32,883 cells at synthesis | met; WINDOW_DEPTH 24, neither padded nor cut, see `doc/plan.rst` |
| SLVT share | at most 28% | 1.28% | 1.28% | 2.01% | 2.01% | met |
| Outline and pins | die 170.154 x 100.44 um; later releases keep 1.1's pins, pin order and M8/M9 straps | 17,090 um2 | frozen check against 1.1: no change to pins, order, outline, placement, M8, V8, M9 | frozen check against 1.1: no change | frozen check against 1.2's grade: no change | met |
| Scan | 24 chains within two flops | 289 or 290 flops, 17 lockup latches; shift simulation passes | same chains; passes | 289 or 290 flops, 15 lockup latches; passes | same chains; passes | met |
| Memory BIST | March C- on nine macros through the TAP, with and without faults | bench and gate-level BIST pass | gate-level BIST passes | passes | passes | met |
| Reset | no control output unknown after reset | four-state check passes | passes | passes | passes | met |
| Full-drain power (bank phase), an estimate: macro power from a typical-only view | reported; release 1.3 at most 1.02 times the grade's re-judged release | 74.93 mW | 74.75 mW (at most 76.42) | 82.49 mW | 82.29 mW (at most 84.13) | met |
| Average power, whole workload run, an estimate as above | reported; release 1.3 at least 20% below the grade's release | 72.16 mW | 51.79 mW, 28.2% lower (at most 57.7) | 79.56 mW | 56.84 mW, 28.6% lower (at most 63.6) | met |
| Static IR drop at full drain, an estimate as above | 2.4% | 1.93% VDD, 1.91% VSS | 1.88% VDD, 1.91% VSS | 2.08% VDD, 1.95% VSS | 2.00% VDD, 1.95% VSS | met |
| IR drop at 1.25 times scan-shift power | 3% | 0.69% VDD, 0.74% VSS | 0.69% VDD, 0.74% VSS | 0.69% VDD, 0.73% VSS | 0.69% VDD, 0.73% VSS | met |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | clean | clean | clean | met |
| Slew, capacitance, fanout, clocks, constraints | within limits; macro clock pins within 60 ps slew | pass | pass; macro clock pins at most 36.4 ps at TT, 53.6 ps at SS (the record run's layout failed the test enables' slew, mended by 6122c1e) | pass | pass; macro clock pins at most 37.6 ps at TT, 55.1 ps at SS | met |
| Equivalence with synthesis and RTL | proved | proved | proved against the patched RTL | proved | proved against the patched RTL | met |
| Bench, coverage, mutants | pass | pass; three survivors proved equivalent (`make mutant-proofs`) | pass on the patched RTL and model; mutants 96.7% of all, 95% of control, survivors among release 1.1's three | pass, at `+period_ns=1.0` | pass on the patched RTL and model; mutants 93.3% of all, 95% of control, the same three survivors | met |
| Hand-off views | agree with the layout | `make check-views` passes | passes (`make cg_check_views`) | passes | passes | met |
| Global route over the 25% reserve | reported | 4,152 tracks on 3,531 edges | the release's route; only the changed nets rerouted | 3,439 tracks on 3,296 edges | the release's route; only the changed nets rerouted | reported |

The 1.1 and 1.2 columns are from their release runs, except full-drain
power and IR drop, which are from their re-judgement under the window
(`runs/r16_power_window.rst`). Power, IR drop and the paths into and out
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
  gates' ECO reroutes only the nets it changes.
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
- In `make signoff` the 900 MHz ECO's views are made by a second make
  that passes the ECO's constraint stem, which the released database's
  stages also read, so the hold rounds of release 1.1 and the ECO's own
  hold rounds run a second time in the build phase. Their outputs come out
  byte for byte the same (the release run's final DEFs equal the record
  run's and the working builds'), and about ten minutes are lost; a
  variable of the views' own for the stem would end it
  (`runs/r18_release_1_3.rst`).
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
| `make signoff` | release 1.3 of both grades from the sources, side by side: synthesis, layout to GDS and the hold ECO or hold rounds of each grade's release, then the clock-gating ECO on that database with its GDS and hand-off views and the patched RTL's synthesis; then the whole sign-off run on `signoff/uoq_cg.toml` and `signoff/uoq_cg_1000.toml`, and beside it the own checks on each ECO netlist, its equivalence with the patched RTL, `make check-views` on its views and the average power of the released and the ECO database; fails if any part fails |
| `make signoff_1_2` | release 1.2 as it was released: both grades built the same way without the clock gates, judged by `signoff/uoq_eco.toml` and `signoff/uoq_1000.toml`, with the own checks on each grade's netlist |
| `make signoff_1000` | the 1.0 GHz grade of release 1.2 alone (with the release 1.1 database that its frozen check compares with) |
| `make signoff_1_0` | release 1.0: the 900 MHz layout without the ECO, judged by `signoff/uoq.toml` |
| `make GRADE=1000 <target>` | any target below for the 1.0 GHz grade, in `build/g1000` |
| `make hold_eco`, `make hold_eco_gds` | the hold ECO on the finished 1.0 database, into `build/eco`; with `GRADE=1000` the grade's hold rounds, into `build/g1000/eco` |
| `make cg_sources` | the RTL and register-file model of release 1.3: `eco/clock_gating_rtl.patch` and `eco/clock_gating_model.patch` applied to copies in `build/cg_src` |
| `make cg_layout`, `make cg_synth`, `make cg_views`, `make cg_equiv`, `make cg_check_views` | the clock-gating ECO on the grade's released database into `build/cg` (`build/g1000/cg` with `GRADE=1000`): gates, routing of the changed nets, hold rounds, fill, extraction and GDS; the patched RTL's synthesis; the ECO's views; its netlist against the patched RTL; its views held to its layout |
| `make cg_changes`, `make cg_picture` | the cells and nets that the ECO added or changed against the released DEF; the ECO's layout drawn with its gates marked |
| `make clock_gate_timing` | macro clock-pin arrival and slew, the worst macro-input setup and hold, macro-output setup and hold and gate-enable checks, in every mode at SS, TT and FF, one corner a session; `GATE_LAYOUT` names another layout, such as the released database |
| `make average_power_900`, `make average_power_1000` | average power over the whole workload run of the released and the ECO database, each from sign-off's power check alone, and the check of the ECO's figure against its bound; `make average-released-1.0` measures release 1.0 |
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
`signoff/uoq_1000.toml`. The ECO's layout and the patched netlist's
equivalence are left to `make signoff`, since they need each grade's
finished release database, which CI does not build. CI passed on clean
clones with an empty home folder: in 9 min 54 s at commit c4c15ae on an
idle machine, in 19 min 31 s at commit 432cbf8 beside a sign-off run of
four jobs and two power runs, and in 69 min 49 s at commit 9fc3f47 at
lowest priority beside the record build of release 1.3
(`runs/r18_release_1_3.rst`).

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
release 1.3 under `build/cg/views` and `build/g1000/cg/views`, with the
same files and names.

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
| `eco/` | the hold ECO of release 1.1 and the grade's hold rounds; the clock-gating ECO of release 1.3: its RTL and model patches, layout scripts and settings |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configurations of each release and grade, the specification's limits, the average-power measurement, bump sources, chain order |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface specification, design review, integration notes, test notes |
| `runs/` | run table, run records and the sign-off record `signoff.csv` |
