include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_cg_macro.toml"]
name = "uoq-sp"
design = "designs/uoq_cg.json"

# Release 1.4 and 1.5 at 900 MHz: spare-cell clusters added as an ECO to the
# clock-gated database of the same layout (release 1.3's for release 1.4).
# The netlist is the patched RTL's synthesis, as for release 1.3.
[vars]
layout = "build/sp/final"
netlist = "build/cg/synth/uoq.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uoq_cg/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_cg/uoq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uoq_cg/uoq_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/uoq_cg/uoq_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/uoq_cg/uoq_tap.sdc"]

# SCAN PORTS AT THE CORE RATE
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.444]

# SAME PLACES, PINS, TREE, NETLIST AND TOP STRAPS
# Every cell, connection and clock sink of release 1.3 stays, and the spares
# go into free sites.
[frozen]
start = "build/cg/final.def"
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
# clock pins: at most 75.50 mW, 1.01 times release 1.3's 74.75 mW, which is
# below 1.01 times the clock-gated stage of release 1.5's layout (75.39 mW).
[[goal]]
figure = "power_mw"
max = 75.50

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/uoq_spares.csv"
built = "build/sp/spares.csv"

[[rebuilt]]
committed = "signoff/uoq_power_sources.toml"
built = "build/pnr/power_sources.toml"

[[rebuilt]]
committed = "signoff/uoq_scan_chains.txt"
built = "build/pnr/chains.txt"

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
