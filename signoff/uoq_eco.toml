include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_macro.toml", "signoff/uoq_900.toml"]
name = "uoq-eco"

# Release 1.1, the hold ECO on the finished 1.0 database.
[vars]
layout = "build/eco/final"
netlist = "build/synth/uoq.v"

# The ECO adds hold buffers in free sites between the locked start cells.
[frozen]
start = "build/pnr/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO GOALS
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0
