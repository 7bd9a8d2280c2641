# 1.0 GHZ GRADE
# The grade builds from the frozen RTL with the flow's scripts, under its own
# constraints. Settings that differ from the 900 MHz grade stand below, each
# with its reason.

# CONSTRAINTS
MODE_SDC_STEM = constraints/uoq_1000/uoq_
SYNTH_SDC     = $(MODE_SDC_STEM)func.sdc
FLOW_SDC      = $(MODE_SDC_STEM)flow.sdc
FUNC_SDC      = $(MODE_SDC_STEM)func.sdc
