source flow/route_setup.tcl
set from $::env(CG_FROM)
set to $::env(CG_TO)
read_db $from.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CG_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "no cell $::env(CG_GATE_CELL)"
}

# TRACING
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The scan enable reaches the gates from the nearest net of its buffer tree.
# The tree is traced through every buffer, delay cells included.
proc scan_enable_nets {block} {
  set nets {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# The candidates are the tree's nets that a BUF cell drives, with the places
# of their pins in the released database, taken before any gate is added. A
# net that a hold or delay buffer drives is too weak for more load, and the
# gates of one bank must not draw the next bank's gates to their own net:
# measured with the new gates, one HB1xp67 net of the 900 MHz grade took
# the test enables of five banks and gave 0.72 ns of slew at SS.
proc scan_enable_points {nets} {
  set points {}
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [$driver getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend points [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $points] == 0} {
    error "no net of the scan enable tree is driven by a BUF cell"
  }
  return $points
}

# A net serves one bank's two gates at most. Several banks drew one leaf net
# of the scan enable tree, whose flops run along the macro row: in the first
# layout of the mended RTL five banks of the 1.0 GHz grade took one BUFx4's
# net and the test enables reached 0.329 ns of slew at SS against 0.32.
proc nearest_net {points x y taken} {
  set best ""
  foreach point $points {
    lassign $point net ix iy
    if {$net in $taken} {
      continue
    }
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# GATES
# Each macro clock pin gets its own gate, behind the macro's clock buffer or
# in its place on the buffer's feed net (CG_CLOCK_TAP). The gates stand in
# the pin channel beside the clock pins, and only they move in legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set scan_points [scan_enable_points [scan_enable_nets $block]]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round($::env(CG_GATE_OFFSET) * $dbu)}]
set touched {}
set changes {}
set scan_taken {}
foreach macro [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set macro [$block findInst $macro]
  regexp {^(u_bank\d)\.} [$macro getName] -> bank
  set clock_net [[$macro findITerm wclk] getNet]
  if {[[$macro findITerm rclk] getNet] ne $clock_net} {
    error "$bank: wclk and rclk are not on one net"
  }
  set buffer [[driver_of $clock_net] getInst]
  lassign [$buffer getLocation] x y
  [$macro findITerm wclk] disconnect
  [$macro findITerm rclk] disconnect
  if {$::env(CG_CLOCK_TAP) eq "feed"} {
    set feed [input_net $buffer]
    lappend changes "removed [$buffer getName] [[$buffer getMaster] getName] from [$clock_net getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $clock_net
  } else {
    set feed $clock_net
  }
  lappend touched $feed

  set scan_net [nearest_net $scan_points $x $y $scan_taken]
  if {$scan_net eq ""} {
    error "$bank: no net of the scan enable tree is left for its test enables"
  }
  lappend scan_taken $scan_net
  lappend touched $scan_net
  foreach {pin enable_pin gate_name} {wclk wen_in u_write_gate rclk ren_in u_read_gate} {
    # The enable is taken at the macro pin, from its last buffer. Taken
    # ahead of the buffers, the read enable of the 1.0 GHz grade loaded an
    # AO32x1 with nine gates across the banks and lost 100 ps.
    set enable [[$macro findITerm $enable_pin] getNet]
    set gate [odb::dbInst_create $block $gate_master "$bank.$gate_name.u_icg"]
    set gated [odb::dbNet_create $block "$bank.$gate_name.gated_clk"]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $feed
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $scan_net
    [$gate findITerm GCLK] connect $gated
    [$macro findITerm $pin] connect $gated
    $gate setLocation [expr {$x - $offset}] $y
    $gate setPlacementStatus PLACED
    lappend touched $enable $gated
    lappend changes "added [$gate getName] [$gate_master getName] CLK [$feed getName] ENA [$enable getName]\
      SE [$scan_net getName] GCLK [$gated getName] to $bank.u_ram/$pin"
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

foreach change $changes {
  puts "clock gates: $change"
}
foreach inst [$block getInsts] {
  if {[string match "*_gate.u_icg" [$inst getName]] && [[$inst getMaster] getName] eq [$gate_master getName]} {
    lassign [$inst getLocation] x y
    puts [format "clock gates: %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set stream [open $to.nets w]
puts $stream [join [lsort -unique [lmap net $touched {$net getName}]] \n]
close $stream
write_db $to.odb
write_def $to.def
