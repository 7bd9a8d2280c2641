source flow/route_setup.tcl
set from $::env(SPARE_FROM)
set to $::env(SPARE_TO)
read_db $from.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PLACES
# One line a cell: cluster, kind, grid point, instance, cell, place, orient.
set stream [open $::env(SPARE_PLACEMENT)]
set spares {}
foreach line [split [string trim [read $stream]] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  lappend spares $line
}
close $stream
if {[llength $spares] == 0} {
  error "no spare cells in $::env(SPARE_PLACEMENT)"
}

# LEAF NETS
# Each spare flop joins the clk leaf net with the nearest sink, measured on
# the released pins before any spare is added. A leaf net qualifies only if
# it clocks flops alone: one that also feeds a buffer or a clock gate passes
# the added load on to a whole branch, and on the decode input's gates that
# cost 16 ps of hold at FF. Leaf nets behind the design's clock gates count
# too, since the ungated ones alone left flops up to 58 um from a sink. A
# leaf net does not qualify if it clocks a flop listed in SPARE_TIGHT_HOLD,
# one with little hold slack at FF, since a spare flop delays its clock.
set tight {}
set stream [open $::env(SPARE_TIGHT_HOLD)]
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] != 3} {
    error "SPARE_TIGHT_HOLD: unreadable line '$line'"
  }
  dict set tight [string map {\\ {}} [lindex $line 0]] 1
}
close $stream
set sinks {}
set tight_nets 0
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_} [$net getName]] || [regexp {_(tap_tck|apb_pclk)$} [$net getName]]} {
    continue
  }
  set points {}
  set leaf 1
  set has_tight 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set leaf 0
      break
    }
    # The database keeps the DEF's escapes in a name, the timer does not.
    if {[dict exists $tight [string map {\\ {}} [$inst getName]]]} {
      set has_tight 1
    }
    set box [$inst getBBox]
    lappend points [list $net [$box xCenter] [$box yCenter]]
  }
  if {$leaf && $has_tight} {
    incr tight_nets
  } elseif {$leaf} {
    lappend sinks {*}$points
  }
}
puts "spares: $tight_nets flop-only leaf nets left out for a flop under the hold limit, [llength [lsort -unique [lmap sink $sinks {lindex $sink 0}]]] qualify"
if {[llength $sinks] == 0} {
  error "no leaf net of the clk tree"
}

proc nearest_leaf {sinks x y} {
  set best ""
  foreach sink $sinks {
    lassign $sink net sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# FILL
# Fill goes only where a spare stands, and every other cell stays locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set removed 0
foreach line $spares {
  lassign $line cluster kind px py name cell x y orient x_end
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set x1 [expr {$x + [$master getWidth]}]
  if {![dict exists $fill $y]} {
    continue
  }
  foreach entry [dict get $fill $y] {
    lassign $entry left right fill_name
    set inst [$block findInst $fill_name]
    if {$left < $x1 && $right > $x && $inst ne "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "spares: $removed fill cells taken out"

# CELLS
set changed {}
set flops {}
foreach line $spares {
  lassign $line cluster kind px py name cell x y orient x_end
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend clusters $cluster $inst
}

# TIES
# Each input is tied low by the cluster's tie cell nearest to it, and the
# flop's clock pin joins its leaf net.
dict for {cluster insts} $clusters {
  set ties {}
  foreach inst $insts {
    if {[string match "*_TIELO_*" [$inst getName]]} {
      regexp {_(\d+)$} [$inst getName] -> index
      set net [odb::dbNet_create $block "spare_${cluster}_tie_$index"]
      [$inst findITerm L] connect $net
      lappend ties [list $net [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
      lappend changed [$net getName]
    }
  }
  if {[llength $ties] == 0} {
    error "cluster $cluster has no tie cell"
  }
  foreach inst $insts {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        lassign [nearest_leaf $sinks [$box xCenter] [$box yCenter]] leaf distance
        $iterm connect $leaf
        lappend changed [$leaf getName]
        lappend flops [format "spares: %s CLK on %s, nearest sink %.2f um" [$inst getName] [$leaf getName] \
          [expr {double($distance) / $dbu}]]
        continue
      }
      set best ""
      foreach tie $ties {
        lassign $tie net tx ty
        set distance [expr {abs($tx - [$box xCenter]) + abs($ty - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      $iterm connect $best
    }
    if {![string match "*_SDFH_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  # A tie cell that is nearest to no input keeps its output open, as the
  # other spares do: a net with its driver alone has nothing to route.
  foreach tie $ties {
    set net [lindex $tie 0]
    if {[llength [$net getITerms]] == 1} {
      set name [$net getName]
      set iterm [lindex [$net getITerms] 0]
      set tie_cell [$iterm getInst]
      $tie_cell setDoNotTouch 0
      $iterm disconnect
      $tie_cell setDoNotTouch 1
      odb::dbNet_destroy $net
      set changed [lsearch -all -inline -not -exact $changed $name]
      puts "spares: $name has no input to tie, the tie cell's output is left open"
    }
  }
}

# LEGALITY
# The places are free sites already, so the check must find nothing to move.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
check_placement -verbose
check_supply_pins

foreach line $flops {
  puts $line
}
puts "spares: [llength $spares] cells in [dict size $clusters] clusters, [llength [lsort -unique $changed]] nets changed"
set stream [open $to.nets w]
puts $stream [join [lsort -unique $changed] \n]
close $stream
write_db $to.odb
write_def $to.def
