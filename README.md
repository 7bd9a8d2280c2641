# Osakaite-UOQ

Osakaite-UOQ is the micro-op queue of a wide out-of-order server core. It
takes groups of eight 64-bit micro-ops from decode, keeps them in nine 64x64
two-port register-file macros, fuses dependent compare-and-branch and
address-forming pairs into 96-bit micro-ops, and sends packed groups of up to
eight micro-ops to rename. The 600-bit fill bus of the fetch unit crosses the
block in two register stages. The block is flat, in ASAP7, at 900 MHz, with
scan, memory BIST through an IEEE 1149.1 TAP and APB registers. A 1.0 GHz
grade of the same block has the same outline, pins and top supply straps.

![Routed block by unit](runs/layout.png)

The routed block, 170.154 x 100.44 um, drawn by `make readme_picture` from
the release layout. Standard cells are coloured by unit: the fill-bus
stages (orange) in their regions at the west and east edges, the queue
datapath (blue), the bank wrappers (green) between the nine register files
(grey, numbered by bank), and control and test logic (purple) by the APB
ports. Ports are ticks outside the die edge: the fill bus enters on the
west and leaves on the east, decode is on the north and rename on the
south. The supply grid and the signal wires are not drawn. The 1.0 GHz
grade is drawn the same way in `runs/r14_layout.png`.

**Release 1.2, commit e5f268d: both grades signed off.** Release 1.2 adds a
1.0 GHz grade of the block in the same outline, with the same pins and the
same M8 and M9 supply straps, so that chip integration can swap in its
views without a change to the chip floorplan or bumps. The grade is a build
variant (`make GRADE=1000`, settings in `flow/grade_1000.mk`, constraints in
`constraints/uoq_1000`) of the frozen RTL, with its own sign-off
configuration `signoff/uoq_1000.toml`. Its hold repair after detailed
routing is part of its flow. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit e5f268d built both grades side by side and gave
SIGNOFF PASS (31 checks) on each configuration under the release bars,
with every own check passing on each grade's netlist, and rebuilt
releases 1.0 and 1.1 byte for byte (`runs/r15_release_1_2.rst`). Commits
after e5f268d change only documents and run records.

**Release 1.1, commit eb6d039: signed off.** The 900 MHz grade. Release
1.1 adds 277 hold buffers to the finished 1.0 database as an ECO (`eco/`,
`make hold_eco`), so that the block keeps at least 10 ps of hold slack for
chip-level timing, and is judged by `signoff/uoq_eco.toml`
(`runs/r12_hold_eco.rst`). Release 1.2 rebuilds it unchanged.

**Release 1.0, commit aadf6cf: signed off.** `make signoff_1_0` rebuilds
it and judges it with its own configuration `signoff/uoq.toml`
(`runs/r11_release.rst`). Its RTL, constraints, flow scripts and settings
are unchanged in 1.1 and 1.2, and `make` rebuilds its database byte for
byte. RTL is frozen at commit 264d224 (one comment corrected since), and
the outline is fixed at a die of 170.154 x 100.44 um (17,090 um2).

## Targets and results

Figures of both grades are from that release run of commit e5f268d (`runs/r15_release_1_2.rst`,
`runs/signoff.csv`). The 900 MHz figures equal those of release 1.1, whose
final DEF release 1.2 rebuilds byte for byte. The project's own checks ran
on each grade's final netlist.

| Target | Required | 900 MHz (release 1.1) | 1.0 GHz grade | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, all five modes | setup slack >= 0 | +0.106 ns at 1.111 ns | +0.097 ns at 1.000 ns | met |
| Setup at TT and FF | >= 0 | +0.319 ns TT, +0.371 ns FF | +0.221 ns TT, +0.280 ns FF | met |
| Hold, all five modes at SS, TT and FF | >= 10 ps for chip-level timing | +11.0 ps FF, +16.8 ps TT, +24.5 ps SS | +11.0 ps FF, +17.2 ps TT, +29.6 ps SS | met |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 (`+test=workload`) | 8.0 | met |
| Empty-queue latency | at most 5 cycles | 5 (`+test=latency`) | 5 | met |
| Size | about 48,000 instances (estimate); the sign-off limits cap synthesis at 66,000 cells | 45,280 placed (94%), 32,798 cells at synthesis | 46,129 placed (96%), 32,840 cells at synthesis | met; WINDOW_DEPTH 24, neither padded nor cut, see `doc/plan.rst` |
| SLVT share | at most 28% | 1.28% | 2.01% | met |
| Outline and pins | die 170.154 x 100.44 um; the grade keeps 1.1's pins, pin order and M8/M9 straps | 17,090 um2 | same; frozen check finds no change | met |
| Scan | 24 chains within two flops | 289 or 290 flops, 17 lockup latches; shift simulation passes | 289 or 290 flops, 15 lockup latches; shift simulation passes | met |
| Memory BIST | March C- on nine macros through the TAP, with and without faults | bench and gate-level BIST pass | gate-level BIST passes on the grade's netlist | met |
| Reset | no control output unknown after reset | four-state check passes | passes | met |
| Static IR drop | 2.4% at workload power | 1.89% VDD, 1.87% VSS at 72.2 mW | 2.01% VDD, 1.93% VSS at 79.6 mW | met |
| IR drop at 1.25 times scan-shift power | 3% | 0.69% VDD, 0.74% VSS | 0.69% VDD, 0.73% VSS | met |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | clean | met |
| Slew, capacitance, fanout, clocks, constraints | within limits | pass | pass | met |
| Equivalence with synthesis and RTL | proved | proved | proved | met |
| Bench, coverage, mutants | pass | pass; three survivors proved equivalent (`make mutant-proofs`) | pass, at `+period_ns=1.0` with the same twelve runs | met |
| Hand-off views | agree with the layout | `make check-views` passes | passes | met |
| Global route over the 25% reserve | reported | 4,152 tracks on 3,531 edges | 3,439 tracks on 3,296 edges | reported |

Power, IR drop and the paths into and out of the macros rest on the
register file's typical-only Liberty view and are estimates. The 1.0 GHz
grade derates the macro at SS and FF by the kit's own corner spread
(`doc/plan.rst`, 1.0 GHz grade); the 900 MHz grade carries the 10% derate
only, and with the grade's derates release 1.1 would keep +74.6 ps of
setup at SS (`runs/r13_paths_at_1ghz.rst`).

## Open items

- The bump pad size (16 um) and the block's place in the chip's bump array
  are assumptions that chip integration must confirm (`doc/integration.rst`).
- The global router exceeds its 25% reserve by 4,152 tracks on 3,531 gcell
  edges at 900 MHz and by 3,439 tracks on 3,296 edges in the 1.0 GHz grade,
  none short of real tracks; detailed routing ends clean in both
  (`runs/r08_static_drop_grid.rst`, `runs/r14_grade_1000.rst`).
- The timing models differ from the timer on the routed database by up to
  7.7 ps on the safe side and 3.1 ps on the other at 900 MHz, and 6.7 ps and
  3.5 ps in the 1.0 GHz grade, within the bars of `make check-views`.
- The 10 ps of hold margin is judged on the block alone; no chip-level flat
  timing run has been made.
- Macro paths are estimates: the register file has a typical view only.
  The 1.0 GHz grade derates it by the kit's corner spread, which rests on
  the kit's cells and not on a characterized macro.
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

`make ci` runs `signoff run signoff/uoq.toml --only
lock,design,bench,mutants,coverage`, synthesis, the flow through global
placement and chain stitch, the floorplan and scan rule check, equivalence of
the stitched netlist with the RTL, and `signoff run --early` on the stitched
DEF, then synthesis, the flow through chain stitch, the rule check,
equivalence and `signoff run signoff/uoq_1000.toml --early` for the 1.0 GHz
grade. It passed on clean clones with an empty home folder, in 21 min 42 s
at commit 234ffa9 and 43 min 10 s at commit dcb9287, each time beside a
release build that shared the machine; it was not timed on an idle machine
in release 1.2 (`runs/r15_release_1_2.rst`).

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
