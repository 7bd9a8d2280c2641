source flow/setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
set corner [lindex $::env(CORNERS) 0]
set views $::env(RESULTS_DIR)/views
file mkdir $views

# CONSTRAINTS
# The timing model would count the outside driver of the functional
# constraints into every arc, so the driver is left out while they are read.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
read_spef -corner $corner $::env(RESULTS_DIR)/final.spef

# VIEWS
# One corner is loaded in each session, so that each view has its own
# corner's clock-to-output times.
write_timing_model -corner $corner -library_name uoq_$corner $views/uoq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/uoq.lef
  write_verilog $views/uoq.v
  file copy -force $::env(RESULTS_DIR)/final.spef $views/uoq.spef
  file copy -force $::env(RESULTS_DIR)/final.gds $views/uoq.gds
  file delete -force $views/constraints
  file copy constraints $views/constraints
}
