include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/uoq.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# TAP, SCAN AND SHIFT-MODE PORTS
# The TAP and scan budgets are the interface specification's; in shift the
# core ports keep their functional budgets against the tester clock.
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_trst_n"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["tap_tdo"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["ren_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fill_in*"]
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["fill_out*"]
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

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
