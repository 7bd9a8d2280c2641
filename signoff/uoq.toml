include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_macro.toml", "signoff/uoq_900.toml"]

# Release 1.0, the routed database before the hold ECO.
[vars]
layout = "build/pnr/final"
netlist = "build/synth/uoq.v"
