include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_cg_macro.toml"]
name = "uoq-cg"
design = "designs/uoq_cg.json"

# Release 1.3 at 900 MHz, register-file clock gates added to release 1.1 as
# an ECO. The netlist is the patched RTL's synthesis.
[vars]
layout = "build/cg/final"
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

# SAME PLACES, PINS AND TOP STRAPS
# The gates go into free sites of each macro's pin channel, and every cell
# of release 1.1 keeps its place.
[frozen]
start = "build/eco/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]

# ECO GOALS
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Full-drain power may rise by the gates' own power, at most 2% over the
# released database's 74.93 mW under the same window.
[[goal]]
figure = "power_mw"
max = 76.42

# GENERATED VIEWS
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
