include = ["signoff/uoq_1000.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_cg_macro.toml"]
name = "uoq-cg-1000"
design = "designs/uoq_cg_1000.json"

# Release 1.3 at 1.0 GHz, register-file clock gates added to the 1.0 GHz
# grade of release 1.2 as an ECO. The netlist is the patched RTL's synthesis.
[vars]
layout = "build/g1000/cg/final"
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

# SAME PLACES, PINS AND TOP STRAPS
[frozen]
start = "build/g1000/eco/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]

# ECO GOALS
[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Full-drain power may rise by the gates' own power, at most 2% over the
# released database's 82.49 mW under the same window.
[[goal]]
figure = "power_mw"
max = 84.13

# GENERATED VIEWS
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
