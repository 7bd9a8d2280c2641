source flow/setup.tcl
read_db $::env(RESULTS_DIR)/5_scan_stitch.odb
source $::env(SET_RC_TCL)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, so that the
# outside driver and load see one cell. The scan ports exist only from the
# stitch on, so this stage is the first that has them all.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one. Clocks are still ideal, and hold is repaired again after the
# tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# CHECKS
check_placement -verbose
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# REPORT
estimate_parasitics -placement
report_design_area
set threshold [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
    dict incr threshold $flavour
  }
}
set logic_cells [expr {[dict get $threshold L] + [dict get $threshold SL]}]
puts [format "cells: %d LVT, %d SLVT (%.1f%%)" [dict get $threshold L] [dict get $threshold SL] \
  [expr {100.0 * [dict get $threshold SL] / $logic_cells}]]
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 6_detail_place
