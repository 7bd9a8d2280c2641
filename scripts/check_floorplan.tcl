set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set placed [expr {$stage ni {1_floorplan 2_power_grid 3_scan_swap}}]
set stitched [expr {$stage in {5_scan_stitch 6_detail_place}}]
set legalized [expr {$stage eq "6_detail_place"}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set pending_rules 0

# A rule that fails while its key stands in signoff/pending is reported as
# pending. A listed rule that passes fails, so that its row gets removed.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string index $key 0] ne "#" && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $stream
}

proc result {key passed detail} {
  global failures pending
  if {$passed && $key in $pending} {
    puts "FAIL $key: passes but stands in signoff/pending: $detail"
    incr failures
  } elseif {$passed} {
    puts "PASS $key: $detail"
  } elseif {$key in $pending} {
    puts "PENDING $key: $detail"
    incr ::pending_rules
  } else {
    puts "FAIL $key: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# TARGETS
# From the design plan, sections Floorplan and Scan. Heights count from the
# lower edge of the core.
set utilization_target 46.0
set utilization_band 4.0
set aspect_target 1.7
set aspect_band 0.15
set macro_row {58.0 86.0}
set macro_row_tolerance 1.0
set macro_order {0 1 2 3 8 4 5 6 7}
set macro_pitch_range {16.0 17.0}
set halo_least 1.0
set fill_band {46.0 94.0}
set chain_count 24
set chain_spread 2
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set edge_layers [dict create north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}]

# LIMITS FILE
# The top signal and supply layers are read from the locked limits, and a
# line that cannot be read stops the check.
set limits_file signoff/uoq.limits.toml
set stream [open $limits_file]
set section ""
set limits [dict create]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\[\[?([A-Za-z0-9_.]+)\]\]?$} $line -> section]} continue
  if {[regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} {
    dict set limits $section.$key [string trim $value {"}]
    continue
  }
  if {[regexp {^[\]\["A-Za-z0-9_., *-]+$} $line]} continue
  error "$limits_file: cannot read line: $line"
}
close $stream
foreach key {routing.top_layer routing.top_supply_layer} {
  if {![dict exists $limits $key]} {
    error "$limits_file: no $key"
  }
}
set top_layer [dict get $limits routing.top_layer]
set top_supply_layer [dict get $limits routing.top_supply_layer]

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
result floorplan_outline [expr {abs($aspect - $aspect_target) <= $aspect_band}] \
  [format "core %.1f x %.1f um, aspect %.2f (target %.1f, long side east-west)" \
    $core_width $core_height $aspect $aspect_target]

# UTILIZATION
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
# The target counts the placed block, scan flops and layout buffers
# included, so before placement the netlist only has to fit under it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {!$placed} {
  result floorplan_utilization [expr {$utilization <= $utilization_target + $utilization_band}] \
    [format "%.1f%% of the core before placement (at most %.0f%%)" \
      $utilization [expr {$utilization_target + $utilization_band}]]
} else {
  result placed_utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% of the core when placed (target %.0f%% within %.0f points)" \
      $utilization $utilization_target $utilization_band]
}
result floorplan_utilization_setting [expr {$::env(CORE_UTILIZATION) == $utilization_target}] \
  "the flow's target is $::env(CORE_UTILIZATION)%"

# MACROS
set bank_of [dict create]
set columns [dict create]
set row_faults {}
foreach inst $macros {
  if {![regexp {^u_bank([0-8])[./]} [$inst getName] -> bank]} {
    lappend row_faults "[$inst getName] is no bank macro"
    continue
  }
  dict set bank_of $bank $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend row_faults "bank $bank is [$inst getOrient], so its pins do not face west"
  }
  set bottom [microns [expr {[$box yMin] - [$core yMin]}]]
  set top [microns [expr {[$box yMax] - [$core yMin]}]]
  if {abs($bottom - [lindex $macro_row 0]) > $macro_row_tolerance ||
      abs($top - [lindex $macro_row 1]) > $macro_row_tolerance} {
    lappend row_faults [format "bank %d spans y %.2f to %.2f" $bank $bottom $top]
  }
}
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set order {}
foreach inst $by_x {
  regexp {^u_bank([0-8])[./]} [$inst getName] -> bank
  lappend order $bank
}
if {$order ne $macro_order} {
  lappend row_faults "order from west to east is $order, not $macro_order"
}
for {set i 1} {$i < [llength $by_x]} {incr i} {
  set pitch [microns [expr {[[[lindex $by_x $i] getBBox] xMin] - [[[lindex $by_x [expr {$i - 1}]] getBBox] xMin]}]]
  if {$pitch < [lindex $macro_pitch_range 0] || $pitch > [lindex $macro_pitch_range 1]} {
    lappend row_faults [format "pitch %.2f um before %s" $pitch [[lindex $by_x $i] getName]]
  }
}
if {[llength $macros] != 9} {
  lappend row_faults "[llength $macros] macros instead of 9"
}
result floorplan_macros [expr {[llength $row_faults] == 0}] \
  [expr {[llength $row_faults] ? [join $row_faults {; }] : "nine banks in one row, R0, order $order"}]

# A bank's column runs from the east edge of the macro to its west.
set previous [$core xMin]
foreach inst $by_x {
  regexp {^u_bank([0-8])[./]} [$inst getName] -> bank
  dict set columns $bank [list $previous [[$inst getBBox] xMax]]
  set previous [[$inst getBBox] xMax]
}

# KEEP-OUTS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_least * $dbu}] [expr {[$box yMin] - $halo_least * $dbu}] \
    [expr {[$box xMax] + $halo_least * $dbu}] [expr {[$box yMax] + $halo_least * $dbu}] [$inst getName]]
}
proc overlaps {box halo} {
  lassign $halo x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set intruders {}
foreach row [$block getRows] {
  foreach halo $halos {
    if {[overlaps [$row getBBox] $halo]} {
      lappend intruders "row [$row getName] near [lindex $halo 4]"
    }
  }
}
# Cells are held to the halos once they sit on rows.
foreach inst [expr {$legalized ? $cells : {}}] {
  foreach halo $halos {
    if {[overlaps [$inst getBBox] $halo]} {
      lappend intruders "[$inst getName] near [lindex $halo 4]"
    }
  }
}
result floorplan_keepouts [expr {$halo_x >= $halo_least && $halo_y >= $halo_least && [llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] rows or cells inside a halo, such as [lrange $intruders 0 2]" : "halo $halo_x x $halo_y um (at least $halo_least), nothing inside"}]

# PINS
proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xCenter] [$box yCenter] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc edge_of {pin} {
  global die
  lassign $pin x y layer x1 y1 x2 y2
  if {$y2 == [$die yMax]} {return north}
  if {$y1 == [$die yMin]} {return south}
  if {$x1 == [$die xMin]} {return west}
  if {$x2 == [$die xMax]} {return east}
  return inside
}

set pin_faults {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [pin_of $name]
  if {$pin eq ""} {
    lappend pin_faults "$name has no pin"
    continue
  }
  incr checked
  set edge [edge_of $pin]
  set layer [lindex $pin 2]
  regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} $name -> base bit
  switch -glob $name {
    dec_* {set wanted north}
    ren_* {set wanted south}
    fill_out* {set wanted east}
    default {set wanted west}
  }
  if {$edge ne $wanted} {
    lappend pin_faults "$name on the $edge edge, not $wanted"
    continue
  }
  if {$layer ni [dict get $edge_layers $edge]} {
    lappend pin_faults "$name on $layer"
  }
  set x [microns [lindex $pin 0]]
  set y [microns [expr {[lindex $pin 1] - [$core yMin]}]]
  if {$base in {dec_uop dec_side}} {
    set slot [expr {$base eq "dec_uop" ? $bit / 64 : $bit / 8}]
    lassign [dict get $columns $slot] left right
    if {$x < [microns $left] || $x > [microns $right]} {
      lappend pin_faults [format "%s at x %.2f is not above bank %d" $name $x $slot]
    }
  }
  if {$base in {ren_uop ren_side}} {
    set slot [expr {$base eq "ren_uop" ? $bit / 96 : $bit / 8}]
    set eighth [expr {$core_width / 8.0}]
    set left [expr {[microns [$core xMin]] + $slot * $eighth}]
    if {$x < $left || $x > $left + $eighth} {
      lappend pin_faults [format "%s at x %.2f is outside eighth %d" $name $x $slot]
    }
  }
  if {$base in {fill_in fill_out}} {
    if {$y < [lindex $fill_band 0] || $y > [lindex $fill_band 1]} {
      lappend pin_faults [format "%s at y %.2f is outside the fill band" $name $y]
    }
    if {$base eq "fill_in"} {
      set partner [pin_of "fill_out\[$bit\]"]
      if {$partner ne "" && [lindex $partner 1] != [lindex $pin 1]} {
        lappend pin_faults [format "fill_in\[%d\] at y %.3f, fill_out\[%d\] at y %.3f" $bit $y $bit [microns [expr {[lindex $partner 1] - [$core yMin]}]]]
      }
    }
  }
}
result floorplan_pins [expr {[llength $pin_faults] == 0 && $checked > 0}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, such as [join [lrange $pin_faults 0 4] {; }]" : "$checked pins on their edges, slots and layers"}]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($setting)]
  if {$layer eq "NULL" || $::env($setting) ni $signal_layers || [$layer getRoutingLevel] > $top_level} {
    lappend layer_faults "$setting is $::env($setting)"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend layer_faults "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is not the limit $top_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend layer_faults "[$net getName] has wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
set supply_top 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend layer_faults "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $supply_top} {set supply_top $level}
    }
  }
}
if {$supply_top != [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
  lappend layer_faults "the supply grid tops out at level $supply_top, not $top_supply_layer"
}
result floorplan_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {; }] : "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply up to $top_supply_layer"}]

# SCAN CHAINS
# The chain file is walked against the database from scan_in[c] through
# every SI to scan_out[c].
if {$stitched} {
  set chains_file $::env(RESULTS_DIR)/chains.txt
  set chains [dict create]
  set stream [open $chains_file]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 5 || ![string is integer [lindex $line 0]] ||
        [lindex $line 2] ni {flop latch}} {
      error "$chains_file: cannot read line: $line"
    }
    lassign $line chain position kind name clock
    dict lappend chains $chain [list $kind $name $clock]
  }
  close $stream

  set sync_instances {}
  foreach file $::env(RTL_FILES) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline {\m(?:uoq_sync|uoq_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
      lappend sync_instances $name
    }
  }

  proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
          set next [[$inst findITerm CLK] getNet]
        } else {
          set inputs {}
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {lappend inputs $pin}
          }
          if {[llength $inputs] == 1} {
            set next [[lindex $inputs 0] getNet]
          }
        }
      }
      set net $next
    }
    return ""
  }

  # Repair may put buffers, or pairs of inverters, between two elements of
  # a chain. The walk goes back through them and counts the inversions.
  proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set from_port 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {set from_port 1}
      }
      if {$from_port} break
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
      }
      if {$driver eq "NULL" || [[$driver getMaster] isSequential]} break
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {lappend inputs $iterm}
      }
      if {[llength $inputs] != 1} break
      if {[string match INV* [[$driver getMaster] getName]]} {incr inversions}
      set net [[lindex $inputs 0] getNet]
    }
    return [list $net $inversions]
  }

  set scan_faults {}
  set lengths {}
  set on_chain [dict create]
  dict for {chain members} $chains {
    set expected [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set broken 0
    foreach member $members {
      lassign $member kind name clock
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
      if {$inst eq "NULL"} {
        lappend scan_faults "chain $chain: no instance $name"
        set broken 1
        break
      }
      lassign [source_of [[$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]] source inversions
      if {$source ne $expected} {
        lappend scan_faults "chain $chain: $name is not fed by the element before it"
        set broken 1
        break
      }
      if {$inversions % 2} {
        lappend scan_faults "chain $chain: an odd number of inverters before $name"
      }
      set actual [clock_port [[$inst findITerm CLK] getNet]]
      if {$kind eq "flop"} {
        dict incr on_chain $name
        set path [split $name {./}]
        if {[lindex $path 0] eq "u_tap"} {
          lappend scan_faults "chain $chain holds TAP flop $name"
        }
        foreach level [lrange $path 0 end-1] {
          if {$level in $sync_instances} {
            lappend scan_faults "chain $chain holds synchronizer flop $name"
          }
        }
        if {$actual ne $clock} {
          lappend scan_faults "chain $chain: $name is clocked by $actual, the file says $clock"
        }
        if {$previous_clock ne "" && $previous_clock ne $clock} {
          lappend scan_faults "chain $chain passes from $previous_clock to $clock without a lockup latch before $name"
        }
        set previous_clock $clock
        set expected [[$inst findITerm QN] getNet]
      } else {
        set previous_clock ""
        set expected [[$inst findITerm Q] getNet]
      }
    }
    if {!$broken} {
      lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] source inversions
      if {$source ne $expected || $inversions % 2} {
        lappend scan_faults "chain $chain does not end at scan_out\[$chain\]"
      }
    }
    set listed 0
    foreach member $members {
      if {[lindex $member 0] eq "flop"} {incr listed}
    }
    lappend lengths $listed
  }

  # Every scan flop and clock gate takes its test enable from scan_en.
  set enable_port [[$block findBTerm scan_en] getNet]
  set enable_faults {}
  set enables 0
  foreach inst $cells {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} continue
    incr enables
    set net [$enable getNet]
    if {$net eq "NULL"} {
      lappend enable_faults "[$inst getName]/SE is open"
      continue
    }
    lassign [source_of $net] source inversions
    if {$source ne $enable_port || $inversions % 2} {
      lappend enable_faults "[$inst getName]/SE is not driven from scan_en"
    }
  }

  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      set name [string map {\\ ""} [$inst getName]]
      if {![dict exists $on_chain $name]} {
        lappend scan_faults "$name is on no chain"
      } elseif {[dict get $on_chain $name] > 1} {
        lappend scan_faults "$name is on [dict get $on_chain $name] chains"
      }
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  result scan_chain_count [expr {[dict size $chains] == $chain_count && $::env(SCAN_CHAINS) == $chain_count}] \
    "[dict size $chains] chains in the file, $::env(SCAN_CHAINS) in the flow's settings (target $chain_count)"
  result scan_chain_lengths [expr {[llength $lengths] > 0 && $spread <= $chain_spread}] \
    "lengths [lsort -integer -unique $lengths], spread $spread (at most $chain_spread)"
  result scan_enable [expr {[llength $enable_faults] == 0 && $enables > 0}] \
    [expr {[llength $enable_faults] ? "[llength $enable_faults] faults, such as [join [lrange $enable_faults 0 4] {; }]" : "$enables test enables of scan flops and clock gates driven from scan_en"}]
  result scan_chain_order [expr {[llength $scan_faults] == 0}] \
    [expr {[llength $scan_faults] ? "[llength $scan_faults] faults, such as [join [lrange $scan_faults 0 4] {; }]" : "$scan_flops scan flops each on one chain, lockup latches at every clock change"}]
}

if {$failures > 0} {
  error "$failures floorplan or scan rules failed on $stage"
}
puts "floorplan and scan rules on $stage: none failed, $pending_rules pending"
