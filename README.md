# Osakaite-UOQ

Osakaite-UOQ is the micro-op queue of a wide out-of-order server core. It
takes groups of eight 64-bit micro-ops from decode, keeps them in nine 64x64
two-port register-file macros, fuses dependent compare-and-branch and
address-forming pairs into 96-bit micro-ops, and sends packed groups of up to
eight micro-ops to rename. The 600-bit fill bus of the fetch unit crosses the
block in two register stages. The block is flat, in ASAP7, at 900 MHz, with
scan, memory BIST through an IEEE 1149.1 TAP and APB registers.

![Routed layout, frozen outline](runs/routed_layout.png)

**Status: routed to GDS; not signed off.** The last whole sign-off run
passes every check but static IR drop, which stands in `signoff/pending`
(see below). RTL is frozen at commit 264d224, and the outline is fixed at a
core of 169.074 x 99.36 um (die 170.154 x 100.44 um, 17,090 um2).

## Targets and results

Layout figures are from the routed layout of commit c533f82, judged by the
sign-off command in the run recorded in `runs/r06_frozen_signoff.rst`
(IR drop and power from the re-run with the regenerated bump sources of
commit ca68736). Bench, mutant and coverage figures are from the same run.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock 900 MHz at SS 0.63 V 100 C, all five modes | setup slack >= 0 | +0.165 ns, worst over every mode and corner | met |
| Hold at FF, all five modes | >= 0 | +0.005 ns, worst over every mode and corner | met |
| Sustained rate | 8.0 micro-ops a cycle | 8.0 (`+test=workload`) | met |
| Empty-queue latency | at most 5 cycles | 5 (`+test=latency`) | met |
| Size | about 48,000 cells | 32,798 cells at synthesis, WINDOW_DEPTH 24 (the largest allowed) | missed, 68%; see `runs/r01_first_synthesis.rst` |
| SLVT share | at most 28% | 1.41% of the final netlist's cells | met |
| Utilization | 46% | 45.7% at chain stitch, 47% after detailed placement | met |
| Scan | 24 chains within two flops | 24 chains of 289 or 290 flops, 16 lockup latches; shift simulation passes | met |
| Memory BIST | March C- on nine macros, pass/fail and first failing row | seven data backgrounds; bench and gate-level BIST simulation pass | met |
| Static IR drop | 2.4% at workload power (3% at 1.25 times) | 3.04% VDD, 3.32% VSS at 89.9 mW | open, `signoff/pending` |
| IR drop at 1.25 times scan-shift power | 3% | 1.31% | met (project script) |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | met |
| Equivalence, final netlist against synthesis and RTL | proved | proved | met |
| Bench, coverage, mutants | pass | pass; one mutant survives without a test | met, one listed miss |

The IR drop figure counts each macro at 7.0 mW: the sign-off command adds
the specification's 2.0 mW per macro to the macro's own Liberty power, while
the specification gives 2.0 mW per macro in all. Figures that rest on the
register file's typical-only Liberty view are estimates.

## Building

The tools the project needs are on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (pictures and checks), KLayout, Yosys, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/`
holds all results and is never committed.

| Command | What it does |
|---|---|
| `make synth` | synthesis at the SS corner into `build/synth/uoq.v` |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitch, detailed placement |
| `make route` | clock trees, global and detailed routing, fill, final database, netlist, parasitics and GDS |
| `make check_floorplan`, `make check_placed` | the project's floorplan and scan rule check |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or stitched netlist with the RTL |
| `make views` | hand-off views of the routed layout |
| `make own-checks` | scan shift, four-state reset, gate-level BIST, SLVT share and IR at shift power on the final netlist |
| `make ci` | the test command of continuous integration (`.ci/run`) |
| `signoff run signoff/uoq.toml` | the whole sign-off on `build/pnr/final.*` |

`make ci` runs `signoff run signoff/uoq.toml --only
lock,design,bench,mutants,coverage`, synthesis, the flow through global
placement and chain stitch, the floorplan and scan rule check, equivalence of
the stitched netlist with the RTL, and `signoff run --early` on the stitched
DEF. It took 11 minutes on 15 cores at commit 4a5389b.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `uoq` |
| `model/` | behavioural model of the register-file macro |
| `tb/` | testbench and reference model |
| `tests/` | benches and bad inputs of the project's own checks |
| `constraints/` | SDC for each mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, bump sources, chain order, pending items |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and run records |

## Open items

- Static IR drop is 3.04% and 3.32% against 2.4% (`signoff/pending`). Most
  of the power is the macros' 7.0 mW each as the command counts them.
- The design is 32,798 cells against a planned 48,000 at the largest window
  depth.
- The global router's overflow against its 25% reserve is not zero (5,581
  tracks on 5,001 gcell edges, none short of real tracks); detailed routing
  is clean.
- One mutant survives without a test: the hold-off of bank 2's enables in
  scan shift, which no bench run can drive without shifting the chains of
  the netlist (`runs/r04_mutants.rst`).
- The move of the BIST compare into the bank wrappers was not put through a
  separate design review.
- `make views` writes the hand-off views (abstract LEF, timing models at
  SS and FF, netlist, SPEF, GDS and the constraints) under
  `build/pnr/views`. They were written once from the layout of commit
  c533f82 and have not been checked against it by any sign-off check. The
  constraints use the sign-off command's `sdc.tcl` helper for port budgets.
