source flow/setup.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SET_RC_TCL)
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

puts "TIMING $stage, mode func, corner [lindex $::env(CORNERS) 0], ideal clocks, wires estimated from placement"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
