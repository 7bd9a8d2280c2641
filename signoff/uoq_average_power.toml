# Average power over the whole workload run, a figure of its own beside the
# full-drain power that sign-off judges. The specification's limits set the
# full-drain window in [power], and an included key cannot be overridden, so
# this configuration does not include them. It is run with --only power on
# one database at a time and judges nothing: make names the database, its
# design description, constraints and register-file model.
include = ["signoff/uoq_common.toml"]
kind = "block"
kit = "asap7"
name = "uoq-average-$variant"
design = "$design"

[vars]
variant = "released-900"
design = "design.json"
layout = "build/eco/final"
netlist = "build/synth/uoq.v"
sdc = "constraints/uoq_func.sdc"
model = "model/fakeregfile_64x64.v"

[[macro]]
name = "fakeregfile_64x64"
model = ["$model"]

[[mode]]
name = "func"
sdc = ["$sdc"]
