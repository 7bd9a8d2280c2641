source flow/route_setup.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode $::env(ECO_MODE)
set corner $::env(CORNERS)
read_db $from.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AFTER PARASITICS
# The wires were extracted from the written DEF, as sign-off extracts them.
# Port budgets count from the register nearest the mean clock arrival, and
# that register is chosen when the constraints are read. They are read after
# the extracted wires and with one corner loaded, as sign-off reads them, so
# that every corner and mode has its own reference. The flow read them before
# any wires and chose a register 10 ps late at FF.
read_spef $from.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_STEM)$mode.sdc

proc hold_ps {} {
  expr {[sta::worst_slack_cmd min] * 1e12}
}

proc setup_ps {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

proc misses {margin} {
  llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

set margin $::env(ECO_HOLD_MARGIN)
puts [format "eco %s %s: hold %.2f ps, setup %.2f ps, %d endpoints under %s ps" \
  $corner $mode [hold_ps] [setup_ps] [misses $margin] $margin]
report_checks -path_delay min -group_path_count 5 -format end
if {[info exists ::env(ECO_CHECK_ONLY)] || [hold_ps] >= $margin} {
  exit
}

# REPAIR
# New cells are placed around the locked start cells, and only the nets of
# cells that were added or changed are routed again. One round is made in a
# session, since extraction drops the router's patches from the database.
set placed [dict create]
set locked {}
remove_fillers
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[dict get $placed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, [llength $touched] nets routed again"
global_route -end_incremental
set violations_file $::env(REPORTS_DIR)/[file tail $to]_drc.rpt
detailed_route -output_drc $violations_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers routing violations remain, see $violations_file"
}

# The wires are extracted from the DEF in a session of their own.
check_placement -verbose
write_db $to.odb
write_def $to.def
