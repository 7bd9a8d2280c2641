design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uoq_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/uoq_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/uoq_tap.sdc"]

# SCAN PORTS AT THE CORE RATE
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.444]

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/uoq_power_sources.toml"
built = "build/pnr/power_sources.toml"

[[rebuilt]]
committed = "signoff/uoq_scan_chains.txt"
built = "build/pnr/chains.txt"
