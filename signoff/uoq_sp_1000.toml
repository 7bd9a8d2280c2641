include = ["signoff/uoq_1000.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_cg_macro.toml"]
name = "uoq-sp-1000"
design = "designs/uoq_cg_1000.json"

# Release 1.4 and 1.5 at 1.0 GHz: spare-cell clusters added as an ECO to the
# clock-gated database of the same layout (release 1.3's for release 1.4).
# The netlist is the patched RTL's synthesis, as for release 1.3.
[vars]
layout = "build/g1000/sp/final"
netlist = "build/g1000/cg/synth/uoq.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uoq_1000/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_1000/uoq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uoq_1000/uoq_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/uoq_1000/uoq_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/uoq_1000/uoq_tap.sdc"]

# SCAN PORTS AT THE CORE RATE
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.400]

# SAME PLACES, PINS, TREE, NETLIST AND TOP STRAPS
# Every cell, connection and clock sink of release 1.3 stays, and the spares
# go into free sites.
[frozen]
start = "build/g1000/cg/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["M8", "V8", "M9"]
except = [
  # spare cells and their tie nets, and the spare flops as new sinks of the
  # clk tree's leaf nets; sign-off counts a leaf net's change under the
  # spare flop's name, so the leaf nets are not named here
  "spare_*"
]
reason = "the spare cells and tie cells are new, and each spare flop's clock pin joins the nearest leaf net of the clk tree, which keeps its wiring and gains one branch to the flop"

# ECO GOALS
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Full-drain power may rise by the spares' leakage and the spare flops'
# clock pins: at most 82.42 mW, 1.01 times the clock-gated stage of release
# 1.5's layout (81.61 mW), which is below 1.01 times release 1.3's 82.29 mW.
[[goal]]
figure = "power_mw"
max = 82.42

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/uoq_1000_spares.csv"
built = "build/g1000/sp/spares.csv"

[[rebuilt]]
committed = "signoff/uoq_power_sources.toml"
built = "build/g1000/pnr/power_sources.toml"

[[rebuilt]]
committed = "signoff/uoq_1000_scan_chains.txt"
built = "build/g1000/pnr/chains.txt"

# EXTRA BENCH
# The locked bench passes with a macro clock gate's enable tied high, since
# only the macro sees the extra edges. This bench runs traffic and a core
# reset with scan_en low, and the register-file model fails any wclk or rclk
# edge without its enable in the gated-clock window. It does not count at a
# release.
[[extra_bench]]
top = "macro_clock_gate_tb"
files = ["tests/macro_clock_gate_tb.sv"]
plusargs = ["+sram_gated_from_ns=20 +sram_gated_to_ns=2500"]
