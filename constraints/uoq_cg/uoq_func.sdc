# The register file's paths are timed with the kit's corner spread, as in
# the 1.0 GHz grade, because the clock gates move the macro clock pins.
source constraints/uoq_func.sdc
source constraints/uoq_1000/macro_derates.tcl
