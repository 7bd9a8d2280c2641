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

# OUTPUT BUFFERS BACK BESIDE THEIR PINS
# The placement improvement keeps wire length, which is the same wherever a
# port buffer sits between its pin and its logic, so port buffers drift
# inland, 9 um at the median and up to 44 um. The timing models leave out
# the wire from an output's buffer to its pin, and were then up to 10 ps
# optimistic at an output; an input's arc starts at its pin and takes in
# its wire. Each output buffer therefore goes back to its pin, and the
# legalizer gives it the nearest free site. The legalizer keeps other cells
# out of the fill stages' regions, so the fill bus's output buffers join
# the region at the east edge. Input buffers stay where they are: taken to
# the north edge too, they crowded it, and the fill bus's nets that cross
# the die beneath it detoured by up to 240 um in the slew repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set fill_region [$block findRegion fill_east]
if {$fill_region eq "NULL"} {
  error "no region fill_east for the fill bus's output buffers"
}
set moved 0
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^output\d+$} [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  if {[string match {fill_out\[*} [$bterm getName]]} {
    $fill_region addInst $buffer
    incr joined
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {[$pin xCenter] - [$master getWidth] / 2}]
  set y [expr {[$pin yCenter] - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $buffer setLocation $x $y
  incr moved
}
puts "output buffers: $moved moved back to their pins, $joined of them into the fill region"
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
