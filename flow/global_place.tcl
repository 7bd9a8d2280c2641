source flow/setup.tcl
read_db $::env(RESULTS_DIR)/3_scan_swap.odb
source $::env(SET_RC_TCL)
read_constraints $::env(FLOW_SDC)

# GLOBAL PLACEMENT
# The scan enable tree is built with the chains, so repair leaves the net alone.
[[ord::get_db_block] findNet scan_en] setDoNotTouch 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# CHECKS
# Cells are not on their rows yet, so the grid is checked as at the floorplan.
check_macros
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_stage 4_global_place
