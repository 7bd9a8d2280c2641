source flow/route_setup.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
source $::env(SET_RC_TCL)
read_tree_constraints $::env(FLOW_SDC)

# GLOBAL ROUTE
# The router stops on a route that it cannot complete. Gcell edges that go
# over the adjusted capacity while tracks are left are listed in the
# congestion report and counted at the end of the stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}
set congestion_file $::env(REPORTS_DIR)/8_global_route_congestion.rpt
global_route -congestion_report_file $congestion_file -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so nothing is
# expected here, and a violation stops the stage.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_global_route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after global route"
}

# CHECKS
check_placement -verbose
check_supply_pins

# REPORT
set stream [open $congestion_file]
puts "global route: [regexp -all -line {^violation type} [read $stream]] places over the adjusted capacity"
close $stream
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 8_global_route
write_global_route_segments $::env(RESULTS_DIR)/8_global_route.segments
