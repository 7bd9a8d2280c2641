# Osakaite-UOQ

Osakaite-UOQ is the micro-op queue of a wide out-of-order server core. It
takes groups of eight 64-bit micro-ops from decode, keeps them in nine 64x64
two-port register-file macros, fuses dependent compare-and-branch and
address-forming pairs into 96-bit micro-ops, and sends packed groups of up to
eight micro-ops to rename. The 600-bit fill bus of the fetch unit crosses the
block in two register stages. The block is flat, in ASAP7, at 900 MHz, with
scan, memory BIST through an IEEE 1149.1 TAP and APB registers.

![Routed block by unit](runs/layout.png)

The routed block, 170.154 x 100.44 um, drawn by `make readme_picture` from
the release layout. Standard cells are coloured by unit: the fill-bus
stages (orange) in their regions at the west and east edges, the queue
datapath (blue), the bank wrappers (green) between the nine register files
(grey, numbered by bank), and control and test logic (purple) by the APB
ports. Ports are ticks outside the die edge: the fill bus enters on the
west and leaves on the east, decode is on the north and rename on the
south. The supply grid and the signal wires are not drawn.

**Release 1.1, commit eb6d039: signed off.** Release 1.1 adds 277 hold
buffers to the finished 1.0 database as an ECO (`eco/`, `make hold_eco`),
so that the block keeps at least 10 ps of hold slack for chip-level timing.
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
eb6d039 built 1.0, applied the ECO, rebuilt the hand-off views and gave
SIGNOFF PASS (31 checks) under the release bars on the ECO's sign-off
configuration `signoff/uoq_eco.toml`, with every own check passing on the
ECO's netlist (`runs/r12_hold_eco.rst`). Commits after eb6d039 change only
documents and run records.

**Release 1.0, commit aadf6cf: signed off.** `make signoff_1_0` rebuilds
it and judges it with its own configuration `signoff/uoq.toml`
(`runs/r11_release.rst`). Its RTL, constraints, flow scripts and settings
are unchanged in 1.1, and `make` rebuilds its database byte for byte. RTL
is frozen at commit 264d224 (one comment corrected since), and the outline
is fixed at a die of 170.154 x 100.44 um (17,090 um2).

## Targets and results

Figures are from the release build of commit eb6d039, judged by the sign-off
command on the ECO's configuration under the release bars
(`runs/r12_hold_eco.rst`, `runs/signoff.csv`); the `--record` build of
commit 6211594 gave the same final DEF and figures. The project's own
checks ran on the same final netlist.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock 900 MHz at SS 0.63 V 100 C, all five modes | setup slack >= 0 | +0.106 ns, worst over every mode and corner | met |
| Hold, all five modes at SS, TT and FF | >= 0, and >= 10 ps for chip-level timing | +0.011 ns at FF, +0.017 ns at TT, +0.024 ns at SS | met |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 (`+test=workload`) | met |
| Empty-queue latency | at most 5 cycles | 5 (`+test=latency`) | met |
| Size | about 48,000 instances (estimate); the sign-off limits cap synthesis at 66,000 cells | 45,280 placed instances (94% of the estimate) from 32,798 cells at synthesis, WINDOW_DEPTH 24, the largest allowed | met; neither padded nor cut, see `doc/plan.rst` |
| SLVT share | at most 28% | 1.28% of the final netlist's cells | met |
| Utilization | 46%, outline fixed at RTL freeze | 46% at global placement, 47.0% after detailed placement, 49.9% after the clock tree, repair and both ECOs (8,379 um2 with the macros and taps) | met |
| Scan | 24 chains within two flops | 24 chains of 289 or 290 flops, 17 lockup latches; shift simulation passes | met |
| Memory BIST | March C- on nine macros, pass/fail and first failing row | seven data backgrounds; bench and gate-level BIST pattern pass with stuck, bridge and coupling faults | met |
| Static IR drop | 2.4% at workload power (3% at 1.25 times) | 1.89% VDD, 1.87% VSS at 72.2 mW | met |
| IR drop at 1.25 times scan-shift power | 3% | 0.69% VDD, 0.74% VSS (project script, grid analysis) | met |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | met |
| Slew, capacitance, clocks, constraints | within limits | pass | met |
| Equivalence, final netlist against synthesis and RTL | proved | proved | met |
| ECO against the 1.0 database | logic, pins, pin order, outline, clock tree and placement unchanged | 277 cells added, none removed, resized or moved | met |
| Bench, coverage, mutants | pass | pass; three survivors, each proved equivalent (`make mutant-proofs`) | met |
| Hand-off views | agree with the layout | `make check-views` passes on the ECO's views | met |

Power, IR drop and the paths into and out of the macros rest on the
register file's typical-only Liberty view and are estimates.

## Open items

- The bump pad size (16 um) and the block's place in the chip's bump array
  are assumptions that chip integration must confirm (`doc/integration.rst`).
- The global router exceeds its 25% reserve by 4,152 tracks on 3,531 gcell
  edges, none short of real tracks; detailed routing ends clean
  (`runs/r08_static_drop_grid.rst`).
- The timing models differ from the timer on the routed database by up to
  7.7 ps on the safe side and 3.1 ps on the other, within the bars of
  `make check-views`.
- The 10 ps of hold margin is judged on the block alone; no chip-level flat
  timing run has been made.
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
| `make signoff` | everything from the sources: synthesis, layout to GDS, the hold ECO with its GDS and hand-off views, the whole sign-off run on the ECO's configuration and the own checks on its netlist; fails if either fails |
| `make signoff_1_0` | release 1.0: the same without the ECO, judged by `signoff/uoq.toml` |
| `make hold_eco`, `make hold_eco_gds` | the hold ECO on the finished 1.0 database, into `build/eco` |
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
DEF. It passed in 12 min 12 s on 15 cores on a clean clone of commit
eb6d039 with an empty home folder.

### Hand-off views

`make views VIEW_FROM=build/eco` writes the release 1.1 views under
`build/eco/views` (`make views` alone, those of release 1.0 under
`build/pnr/views`): `uoq.gds`; `uoq.odb` and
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
| `constraints/` | SDC for each mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `eco/` | the hold ECO of release 1.1: its scripts and settings |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration, the specification's limits, bump sources, chain order |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface specification, design review, integration notes, test notes |
| `runs/` | run table, run records and the sign-off record `signoff.csv` |
