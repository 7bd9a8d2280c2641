source flow/route_setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
set mode $::env(VIEW_MODE)

# CONSTRAINTS
# The parasitics go in first, because each port budget names the register
# nearest the mean clock arrival of the routed tree. With every sign-off
# corner loaded, that is the register nearest the mean at all of them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEWS_DIR)/uoq_$corner.spef
}

# Memory BIST holds the enables of the decode input's clock gates low, so
# the registers behind them have no clock in that mode. Unconstrained
# endpoints are therefore listed and let pass here; any other fault of the
# constraints still stops the session.
if {[catch {read_tree_constraints $::env(MODE_SDC_STEM)$mode.sdc} message]} {
  if {![string match "*unconstrained endpoints*" $message]} {
    error $message
  }
  puts "constraints: $message"
}

# The written file names that register, so it reads without the procedures of the sign-off command.
write_sdc -digits 4 $::env(VIEWS_DIR)/uoq_$mode.sdc
