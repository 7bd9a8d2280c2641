source flow/setup.tcl
read_db $::env(RESULTS_DIR)/4_global_place.odb
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# CLOCK OF EACH SCAN FLOP
# A clock net is followed back through clock gates, buffers and inverters to
# the port that drives it.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "clock net [$net getName] is not traced to a port"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![info exists root([$clock_net getName])]} {
      set root([$clock_net getName]) [clock_root $clock_net]
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend flops [list $inst [expr {($x + $width / 2) / double($dbu)}] \
      [expr {$y / double($dbu)}] $root([$clock_net getName]) $clock_net]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# CHAIN ORDER
# Flops are cut by height into equal strips, one chain each, counted from
# the bottom, which matches the order of the scan ports on the west edge.
# A chain runs east along the lower half of its strip and back west along
# the upper half, so it starts and ends near its ports. Flops of one clock
# are kept together, so a chain crosses between clocks only where it must.
set by_height [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set strip [lrange $by_height $start [expr {$start + $size - 1}]]
  incr start $size

  set members_of [dict create]
  foreach flop $strip {
    dict lappend members_of [lindex $flop 3] $flop
  }
  set ordered {}
  foreach clock [lsort [dict keys $members_of]] {
    set members [dict get $members_of $clock]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set backward [lsort -real -decreasing -index 1 [lrange $members $half end]]
    set ordered [concat $ordered $outward $backward]
  }
  lappend chains $ordered
}

# SCAN ENABLE TREE
# Each run of consecutive flops on a chain shares a leaf buffer, and the
# leaves of a chain share one buffer driven from the port.
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set fanout $::env(SCAN_ENABLE_FANOUT)

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A net never takes the name of a cell, because the netlist written from
# the database would then declare one name twice.
set buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set trunk_net [odb::dbNet_create $block scan_enable_chain${chain}_trunk]
  set leaves {}
  for {set first 0} {$first < [llength $members]} {incr first $fanout} {
    set group [lrange $members $first [expr {$first + $fanout - 1}]]
    set leaf [llength $leaves]
    set leaf_net [odb::dbNet_create $block scan_enable_chain${chain}_leaf${leaf}_out]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_chain${chain}_leaf$leaf]
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $leaf_net
    foreach flop $group {
      set enable [[lindex $flop 0] findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
    }
    set point [centre [lmap flop $group {lrange $flop 1 2}]]
    place_at $buffer {*}$point
    lappend leaves $point
    incr buffers
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_chain$chain]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $trunk_net
  place_at $buffer {*}[centre $leaves]
  incr buffers
}

# STITCH
# Each flop's QN feeds the next SI. A lockup latch, clocked by the launching
# flop and open while that clock is low, goes wherever a chain passes
# between clocks or between flops so far apart that they sit on distant
# branches of the tree.
set latch_master [$db findMaster $::env(LOCKUP_CELL)]
set distance $::env(LOCKUP_DISTANCE)
set latches 0
set lines {}
lappend lines "# Generated by flow/scan_stitch.tcl from the globally placed design."
lappend lines "# Every scan flop inverts (SDFH has only QN); lockup latches do not."
lappend lines "# chain position kind instance clock"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  set previous {}
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y clock clock_net
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_clock previous_clock_net
      set gap [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$clock ne $previous_clock || $gap > $distance} {
        set name scan_lockup_chain${chain}_$position
        set latch [odb::dbInst_create $block $latch_master $name]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect $previous_clock_net
        [$latch findITerm Q] connect $latch_net
        place_at $latch $previous_x $previous_y
        set source $latch_net
        lappend lines "$chain $position latch $name $previous_clock"
        incr position
        incr latches
      }
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    lappend lines "$chain $position flop [string map {\\ {}} [$inst getName]] $clock"
    incr position
    set previous $flop
  }

  # The RTL ties scan_out low. The tie and any buffers that only served it
  # are removed once the port hangs on the last flop.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} break
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next
  }
}

# CHECKS
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 2} {
  error "chain lengths range from $shortest to $longest flops"
}
check_supply_pins
read_constraints $::env(FLOW_SDC)

set stream [open $::env(RESULTS_DIR)/chains.txt w]
puts $stream [join $lines \n]
close $stream
puts "scan chains: $chain_count, $flop_count flops, lengths $shortest to $longest, $latches lockup latches, $buffers scan enable buffers"

estimate_parasitics -placement
report_design_area
write_stage 5_scan_stitch
