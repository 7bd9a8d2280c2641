source flow/route_setup.tcl
read_db $::env(RESULTS_DIR)/6_detail_place.odb
source $::env(SET_RC_TCL)
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off the net
# for the build and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    set iterm [$inst findITerm [get_property $pin name]]
    dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[dict size $macro_clocks] != 9} {
  error "expected nine macros with clock pins, found [dict size $macro_clocks]"
}

# CLOCK TREES
# Clock wires are routed on the upper layers, so they are estimated with M5,
# not with the platform's average wire. CTS_ARGS holds the tree builder's
# own options, such as its bound on skew.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  {*}$::env(CTS_ARGS)

# A clock of ten registers or fewer can be left without a tree, which
# sign-off refuses. Such a clock gets one buffer at its port.
foreach clock [all_clocks] {
  set port_net [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]
  set buffered 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [$port_net getName]
    insert_buffer -net $name -buffer_cell [lindex $::env(CTS_BUFFERS) 0] \
      -buffer_name ${name}_tree -net_name ${name}_tree
  }
}

# Leaves are found by walking down from the macros' old net through tree
# buffers only, so that no macro lands behind a clock gate.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# A macro clock pin is 25 fF, as much as 50 flops, so it would slow the leaf
# that it joined. Each macro gets a buffer of its own beside its pins, fed
# from the same net as the tree buffer CTS_MACRO_FEED_LEVEL levels up from
# the nearest register leaf (1 is that leaf).
set dbu [$block getDbUnitsPerMicron]
dict for {macro pins} $macro_clocks {
  set root [lindex $pins 0 1]
  if {![info exists leaves($root)]} {
    set leaves($root) [tree_leaves $root]
  }
  set x 0
  set y 0
  foreach pair $pins {
    set box [[lindex $pair 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set nearest ""
  foreach leaf $leaves($root) {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock net [$root getName] has no register leaf for $macro"
  }
  set feed_buffer $nearest
  for {set level 1} {$level < $::env(CTS_MACRO_FEED_LEVEL)} {incr level} {
    set driver [[[$feed_buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed_buffer [$driver getInst]
  }
  set feed [[$feed_buffer findITerm A] getNet]
  set load_pins {}
  foreach pair $pins {
    set iterm [lindex $pair 0]
    $iterm connect $feed
    lappend load_pins $macro/[[$iterm getMTerm] getName]
  }
  set name [string map {. _} $macro]_clock
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $load_pins \
    -location [list [expr {$x / $dbu - $::env(CTS_MACRO_BUFFER_OFFSET)}] [expr {$y / $dbu}]] \
    -buffer_name $name -net_name $name
}

# TIMING REPAIR
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
read_tree_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# CHECKS
check_placement -verbose
check_macros
check_supply_pins

# The scan enable reaches its flops and clock gates through buffers only.
set buffers 0
set depth 0
set widest 0
set nets [list [list [$block findNet scan_en] 0]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net level
  set depth [expr {max($depth, $level)}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } elseif {$level == 0} {
      error "scan_en drives [$inst getName] with no buffer between"
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $buffers buffers, $depth levels, largest fanout $widest"

# REPORT
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 7_cts
