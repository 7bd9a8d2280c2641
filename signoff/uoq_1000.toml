include = ["signoff/uoq_1000.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_macro.toml"]
name = "uoq-1000"
design = "designs/uoq_1000.json"

# The 1.0 GHz grade, built with GRADE=1000 and repaired for hold after
# detailed routing in every mode at every corner.
[vars]
layout = "build/g1000/eco/final"
netlist = "build/g1000/synth/uoq.v"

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

# SAME OUTLINE, PINS AND TOP STRAPS
# The chip swaps the grade's views in for the 900 MHz ones, so its die, pins
# and the M8 and M9 straps under the bumps stay those of release 1.1.
[frozen]
start = "build/eco/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/uoq_power_sources.toml"
built = "build/g1000/pnr/power_sources.toml"

[[rebuilt]]
committed = "signoff/uoq_1000_scan_chains.txt"
built = "build/g1000/pnr/chains.txt"
