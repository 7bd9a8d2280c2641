# Arguments: netlist, window depth, constraints, then the RTL files.
lassign $argv netlist window_depth sdc_file
set rtl_files [lrange $argv 3 end]
set out_dir [file dirname $netlist]
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
source tools/libraries.tcl
foreach file $liberty_files {
    read_liberty $file
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and lockup latches come from the layout flow, and clock gates
# only where the RTL instantiates them. The fractional drives are kept out as the platform does.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off RTL check can
# pair them with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_reset_inputs {rst_n apb_presetn tap_trst_n}
read_rtl -top uoq -parameter WINDOW_DEPTH=$window_depth {*}$rtl_files
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# TIMING GOAL
# Port budgets count from the registers' mean clock arrival, so the clocks are taken as ideal here. The skew that the
# tree adds is covered by the uncertainty and by a further 5% late derate on register paths.
set_clock_latency 0 [all_clocks]
set_layout_estimate -figures {derate 0.05}

# BUILD
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_checks -path_count 400 -format end > $out_dir/endpoints.txt
report_cell_usage > $out_dir/cells.txt

# NETLIST AND REFERENCE
write_netlist -flat -paths $netlist
write_reference -findings $out_dir/uoq_ref.found $out_dir/uoq_ref.v

# SUMMARY
# Cells are counted by the first level of their instance name, and SLVT by the cell name's suffix.
set total 0
set slvt 0
set area 0.0
set units [dict create]
foreach cell [get_cells *] {
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
    set area [expr {$area + [get_property $cell area]}]
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        set unit uoq
    }
    dict incr units $unit
}

set summary [open $out_dir/summary.txt w]
puts $summary "window_depth $window_depth"
puts $summary "cells $total"
puts $summary [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $total}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "worst_setup_ps %.1f" [worst_slack -max]]
puts $summary "cells by unit:"
foreach unit [lsort [dict keys $units]] {
    puts $summary [format "  %-24s %7d" $unit [dict get $units $unit]]
}
close $summary
