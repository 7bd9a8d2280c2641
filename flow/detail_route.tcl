source flow/route_setup.tcl
read_db $::env(RESULTS_DIR)/8_global_route.odb
source $::env(SET_RC_TCL)
read_tree_constraints $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
set violations_file $::env(REPORTS_DIR)/9_detail_route_drc.rpt
detailed_route -output_drc $violations_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# CHECKS
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers routing violations remain, see $violations_file"
}
check_placement -verbose
check_supply_pins

# REPORT
# Extraction drops the router's patches, so the stage is written first.
write_stage 9_detail_route
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/9_detail_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_detail_route.spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
