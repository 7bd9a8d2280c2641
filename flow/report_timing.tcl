source flow/setup.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SET_RC_TCL)

# From the clock tree on, clocks are propagated and port budgets count from
# the mean arrival at the registers.
set tree_built [expr {$stage ni {1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}
read_sdc $::env(FUNC_SDC)

if {$stage in {9_detail_route final}} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set wires "wires extracted"
} elseif {$stage eq "8_global_route"} {
  estimate_parasitics -global_routing
  set wires "wires estimated from global routes"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

puts "TIMING $stage, mode func, corner [lindex $::env(CORNERS) 0], $clocks, $wires"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -path_group clk -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$tree_built} {
  source scripts/clock_report.tcl
}
