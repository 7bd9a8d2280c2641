source flow/route_setup.tcl
read_db $::env(ECO_DIR)/hold.odb
source $::env(SET_RC_TCL)

# FILL
filler_placement $::env(FILL_CELLS)
check_supply_pins

# CHECKS
set violations_file $::env(REPORTS_DIR)/final_drc.rpt
drt::check_drc -output_file $violations_file
set stream [open $violations_file]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
if {$markers > 0} {
  error "$markers routing violations, see $violations_file"
}
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(ECO_DIR)/final.v
report_design_area
