source flow/route_setup.tcl
set from $::env(CG_FROM)
set to $::env(CG_TO)
read_db $from.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CHANGED NETS
# The gates were placed in a session of their own, so each changed net is
# made known to the incremental global route by joining one of its pins
# again. Their old wires go, and every other wire stays.
set stream [open $from.nets]
set names [split [string trim [read $stream]] \n]
close $stream
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock gates: [llength $names] nets routed again"
global_route -end_incremental

set violations_file $::env(REPORTS_DIR)/[file tail $to]_drc.rpt
detailed_route -output_drc $violations_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers routing violations remain, see $violations_file"
}
check_placement -verbose
write_db $to.odb
write_def $to.def
