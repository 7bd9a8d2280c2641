# Osakaite-UOQ

Osakaite-UOQ is the micro-op queue of a wide out-of-order server core. It
takes groups of eight 64-bit micro-ops from decode, keeps them in nine 64x64
two-port register-file macros, fuses dependent compare-and-branch and
address-forming pairs into 96-bit micro-ops, and sends packed groups of up to
eight micro-ops to rename. The 600-bit fill bus of the fetch unit crosses the
block in two register stages. The block is flat, in ASAP7, at 900 MHz, with
scan, memory BIST through an IEEE 1149.1 TAP and APB registers.

![Placed layout at WINDOW_DEPTH 24](runs/trial_placement.png)

**Status: trial netlist placed; not signed off.** The layout stops after
detailed placement. Clock trees, routing, GDS and the whole sign-off run are
not done yet, so most sign-off checks have not run.

## Targets and results

Figures are from commit 3c6bff2 (RTL, constraints and flow as committed
there) unless a row says otherwise. Timing is placed timing with ideal clocks
and wires estimated from placement, not sign-off timing.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, func mode | 1.111 ns, setup slack >= 0 | +0.138 ns WNS, TNS 0 | placed, `runs/r03_trial_placement.rst` | met at placement |
| Hold at FF, func mode | >= 0 | +0.010 ns | placed, ideal clocks | met at placement |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 | bench `+test=workload` | met |
| Empty-queue latency | at most 5 cycles | 5 | bench `+test=latency` | met |
| Size | about 48,000 cells | 32,622 cells at synthesis (WINDOW_DEPTH 24, the largest allowed) | `runs/r01_first_synthesis.rst` | missed, 68% |
| SLVT share | at most 28% | 1.1% of synthesized cells | synthesis | met at synthesis |
| Utilization | 46% | 40.7% placed in the plan's 180 x 105 um core | floorplan rule check | pending until RTL freeze |
| Scan | 24 chains within two flops | 24 chains of 285 or 286 | floorplan rule check | met at placement |
| Equivalence, placed netlist with chains against the RTL | proved | proved | `make equiv-layout` | met |
| Bench, twelve runs on the RTL | pass | pass | `signoff --only bench` at 15f9b6c | met |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; one survivor without a test | `runs/r04_mutants.rst`, at 15f9b6c | met, one listed miss |
| Coverage of lines and branches | 90% | pass | `signoff --only coverage` at f9027d0 | met, not yet in CI |
| Modes func, shift, capture, mbist, tap | closed | constraints written; early sign-off run | `signoff run --early` | not routed |
| Static IR drop, 3% at 1.25 times power | 2.4% at workload power | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

## Building

The tools the project needs are on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (pictures and checks), Yosys, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds all
results and is never committed.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the SS corner into `build/synth/uoq.v` |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitch, detailed placement, timing report and picture |
| `make check_floorplan`, `make check_placed` | the project's floorplan and scan rule check |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or stitched netlist with the RTL |
| `make ci` | the test command of continuous integration (`.ci/run`) |

`make ci` runs `signoff run signoff/uoq.toml --only lock,design,bench,mutants`,
synthesis, the flow through global placement and chain stitch, the floorplan
and scan rule check, equivalence of the stitched netlist with the RTL, and
`signoff run --early` on the stitched DEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `uoq` |
| `model/` | behavioural model of the register-file macro |
| `tb/` | testbench and reference model |
| `constraints/` | SDC for each mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the floorplan and scan rule check |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and run records |

## Open items

- The layout has no clock tree or routing yet, so timing with real clocks,
  extracted parasitics, IR drop, DRC and LVS have not been measured.
- The design is 32,622 cells against a planned 48,000 at the largest window
  depth; see `runs/r01_first_synthesis.rst`.
- The placed utilization is 40.7% in the plan's outline. The outline is fixed
  from the measured placed area at RTL freeze (`signoff/pending`).
- The figures that rest on the register file's typical-only Liberty view are
  estimates.
- One mutant survives without a test: the hold-off of bank 2's enables in
  scan shift, which no bench run can drive without shifting the chains of
  the netlist (`runs/r04_mutants.rst`).
