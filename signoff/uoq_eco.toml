include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml"]
name = "uoq-eco"

# Release 1.1, the hold ECO on the finished 1.0 database.
[vars]
layout = "build/eco/final"
netlist = "build/synth/uoq.v"

# The ECO adds hold buffers and nothing else. Fill cells are taken out
# before the buffers are placed and put back afterwards, so fill is left out
# of the placement comparison.
[frozen]
start = "build/pnr/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "hold buffers are placed in the free sites between locked start cells, and the fill cells around them are placed again"

# ECO GOALS
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0
