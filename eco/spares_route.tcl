# HELD WIRES
# The router also moves the wires next to the ones it routes, so every net
# that has wiring becomes special wiring in this scratch session, and only
# the spares' new nets and the branches to their flops are routed. The
# session reads the DEF, since turning the nets of a saved database special
# stops the tool.
set_thread_count $::env(ROUTE_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_FROM).def
set block [ord::get_db_block]

set stream [open $::env(SPARE_FROM).nets]
set changed [split [string trim [read $stream]] \n]
close $stream
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the design"
  }
  set is_changed($name) 1
}

# SPARE FLOPS
# A spare flop has M2 of its own, pins and obstructions, on most of its
# tracks, so a held net's M2 wire or V1 or V2 pad on one of those shapes, or
# nearer to its end than the clearance, would short it, as would held M1 over
# the flop. No net is routed again for that: the flop is named, and the
# placement gives up its sites.
set clearance 36
set flops {}
set m2 [[ord::get_db_tech] findLayer M2]
foreach inst [$block getInsts] {
  if {![string match "spare_*_SDFH_*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  set height [$master getHeight]
  set shapes {}
  set masters [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend masters {*}[$mpin getGeometry]
    }
  }
  foreach shape $masters {
    if {[$shape getTechLayer] ne $m2} {
      continue
    }
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend shapes [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMin] + $y1}]]
  }
  dict lappend flops [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $shapes]
}
if {[dict size $flops] == 0} {
  error "no spare flop in the design"
}
proc over_flop {flops layer x0 y0 x1 y1} {
  global clearance
  set row [expr {($y0 / 270) * 270}]
  foreach base [list [expr {$row - 270}] $row [expr {$row + 270}]] {
    if {![dict exists $flops $base]} {
      continue
    }
    foreach flop [dict get $flops $base] {
      lassign $flop left bottom right top name shapes
      if {$x1 + $clearance <= $left || $x0 - $clearance >= $right || $y1 <= $bottom || $y0 >= $top} {
        continue
      }
      if {$layer eq "M1"} {
        if {$x1 > $left && $x0 < $right} {
          return $name
        }
        continue
      }
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$x0 - $clearance < $sx1 && $x1 + $clearance > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
          return $name
        }
      }
    }
  }
  return ""
}
set covered {}

# The shapes of a net's wiring: rect LAYER x0 y0 x1 y1, or via VIA x y. A
# flop under one of them is noted.
proc wire_boxes {net flops} {
  upvar covered covered
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set items [odb::dbWireShapeItr]
  $items begin $wire
  while {[$items next $shape]} {
    set flop ""
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend boxes [list via $via $x $y]
      if {[$via getName] in {VIA12 VIA23}} {
        set flop [over_flop $flops M2 [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]
      }
      if {$flop eq "" && [$via getName] eq "VIA12"} {
        set flop [over_flop $flops M1 [expr {$x - 9}] [expr {$y - 14}] [expr {$x + 9}] [expr {$y + 14}]]
      }
    } else {
      set layer [$shape getTechLayer]
      lappend boxes [list rect $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$layer getName] in {M1 M2}} {
        set flop [over_flop $flops [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$flop ne ""} {
      lappend covered [list $flop [$net getName]]
    }
  }
  return $boxes
}

proc hold_boxes {net boxes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return [llength $boxes]
}

# HELD
# Every net with wiring but the leaf nets that gain a spare flop. For the
# taps below, the cuts of the held vias are kept by cut layer, and the metal
# of every net on the layers that a tap's pad can take, by layer, each on a
# coarse grid.
proc cut_key {cut x y} {
  return "$cut,[expr {$x / 1000}],[expr {$y / 1000}]"
}
set cuts [dict create]
set metal [dict create]
set pad_layers {}
for {set level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  lappend pad_layers [[[ord::get_db_tech] findRoutingLayer $level] getName]
}
proc index_metal {layer x0 y0 x1 y1} {
  global metal pad_layers
  if {$layer ni $pad_layers} {
    return
  }
  for {set gx [expr {$x0 / 2000}]} {$gx <= $x1 / 2000} {incr gx} {
    for {set gy [expr {$y0 / 2000}]} {$gy <= $y1 / 2000} {incr gy} {
      dict lappend metal "$layer,$gx,$gy" [list $x0 $y0 $x1 $y1]
    }
  }
}
proc index_boxes {boxes} {
  global cuts
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      lassign $box kind via x y
      dict lappend cuts [cut_key [[$via getBottomLayer] getName] $x $y] [list $x $y]
      foreach pad [$via getBoxes] {
        set layer [$pad getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          index_metal [$layer getName] [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
            [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]
        }
      }
    } else {
      lassign $box kind layer x0 y0 x1 y1
      index_metal [$layer getName] $x0 $y0 $x1 $y1
    }
  }
}
proc metal_near {layer x0 y0 x1 y1 clearance_x clearance_y} {
  global metal
  set x0 [expr {$x0 - $clearance_x}]
  set y0 [expr {$y0 - $clearance_y}]
  set x1 [expr {$x1 + $clearance_x}]
  set y1 [expr {$y1 + $clearance_y}]
  for {set gx [expr {$x0 / 2000}]} {$gx <= $x1 / 2000} {incr gx} {
    for {set gy [expr {$y0 / 2000}]} {$gy <= $y1 / 2000} {incr gy} {
      if {![dict exists $metal "$layer,$gx,$gy"]} {
        continue
      }
      foreach box [dict get $metal "$layer,$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# The supply grid's straps and vias.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        index_boxes [list [list via $via [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]]
      } else {
        index_metal [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [info exists is_changed($name)]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set boxes [wire_boxes $net $flops]
  index_boxes $boxes
  incr shapes [hold_boxes $net $boxes]
  incr held
}

# BRANCHES
# A leaf net that gains a spare flop keeps its wiring, held as the rest, and
# only a branch from the flop's clock pin to the nearest stretch of that
# wiring is routed, with one via onto it. In this session the branch is a
# net of its own that ends at a pin the shape of that via's far pad, on a
# track of the layer above the leaf net's wire or below it; the splice adds
# the branch's wiring and the via to the leaf net. The via keeps clear of
# the net's own vias and of the cuts of other nets on its cut layer, its
# far pad clear of all metal of its layer, and it lands on a wire that runs
# in its layer's preferred direction, so that its near pad lies within the
# wire. A tap that an earlier attempt found in a violation is not used
# again.
set tap_margin 20
set tap_via_clearance 100
set tap_cut_clearance 150
set tap_pad_end 40
set tap_pad_side 5
set tech [ord::get_db_tech]
# Routing levels are the metal numbers here, M1 being level 1.
set low_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set excluded_taps {}
if {[info exists ::env(SPARE_TAPS_EXCLUDED)] && [file exists $::env(SPARE_TAPS_EXCLUDED)]} {
  set stream [open $::env(SPARE_TAPS_EXCLUDED)]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line ne ""} {
      lappend excluded_taps $line
    }
  }
  close $stream
}
proc near_cut {cuts cut x y clearance} {
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [cut_key $cut [expr {$x + $dx * 1000}] [expr {$y + $dy * 1000}]]
      if {![dict exists $cuts $key]} {
        continue
      }
      foreach point [dict get $cuts $key] {
        lassign $point cx cy
        if {abs($cx - $x) < $clearance && abs($cy - $y) < $clearance} {
          return 1
        }
      }
    }
  }
  return 0
}
set track_cache [dict create]
proc tracks {block layer horizontal} {
  global track_cache
  set key "[$layer getName],$horizontal"
  if {![dict exists $track_cache $key]} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no tracks on [$layer getName]"
    }
    # A horizontal wire meets the vertical tracks of the layer above.
    if {$horizontal} {
      dict set track_cache $key [lsort -integer -unique [$grid getGridX]]
    } else {
      dict set track_cache $key [lsort -integer -unique [$grid getGridY]]
    }
  }
  return [dict get $track_cache $key]
}

foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set is_leaf($name) 1
    set leaf_boxes($name) [wire_boxes $net $flops]
    index_boxes $leaf_boxes($name)
  }
}
set branches {}
foreach name $changed {
  if {![info exists is_leaf($name)]} {
    continue
  }
  set net [$block findNet $name]
  set boxes $leaf_boxes($name)
  set flop_terms {}
  foreach iterm [$net getITerms] {
    if {[string match "spare_*_SDFH_*" [[$iterm getInst] getName]]} {
      lappend flop_terms $iterm
    }
  }
  if {[llength $flop_terms] == 0} {
    error "changed net $name has wiring but no spare flop"
  }
  set taken {}
  foreach iterm $flop_terms {
    set pin [$iterm getBBox]
    set px [$pin xCenter]
    set py [$pin yCenter]
    set best ""
    foreach box $boxes {
      if {[lindex $box 0] ne "rect"} {
        continue
      }
      lassign $box kind layer x0 y0 x1 y1
      set level [$layer getRoutingLevel]
      set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
      if {$horizontal != ([$layer getDirection] eq "HORIZONTAL")} {
        continue
      }
      if {$horizontal} {
        lassign [list $x0 $x1 [expr {($y0 + $y1) / 2}] $px $py] lo hi across along_pin across_pin
      } else {
        lassign [list $y0 $y1 [expr {($x0 + $x1) / 2}] $py $px] lo hi across along_pin across_pin
      }
      # The pad stands on the layer above the wire or below it, whichever
      # gives the nearer tap.
      foreach pad_level [list [expr {$level + 1}] [expr {$level - 1}]] {
        if {$pad_level < $low_level || $pad_level > $high_level || $level < $low_level || $level > $high_level} {
          continue
        }
        set pad_layer [$tech findRoutingLayer $pad_level]
        set bottom [expr {min($level, $pad_level)}]
        set via [$tech findVia "VIA$bottom[expr {$bottom + 1}]"]
        if {$via eq "NULL"} {
          error "no via from M$bottom to M[expr {$bottom + 1}]"
        }
        set grid [tracks $block $pad_layer $horizontal]
        set first [expr {max(0, [lsearch -sorted -integer -bisect $grid [expr {$lo + $tap_margin}]])}]
        foreach along [lrange $grid $first end] {
          if {$along < $lo + $tap_margin} {
            continue
          }
          if {$along > $hi - $tap_margin} {
            break
          }
          if {$horizontal} {
            lassign [list $along $across] x y
          } else {
            lassign [list $across $along] x y
          }
          set distance [expr {abs($along - $along_pin) + abs($across - $across_pin)}]
          if {$best ne "" && $distance >= [lindex $best 0]} {
            continue
          }
          set clear 1
          foreach other $boxes {
            if {[lindex $other 0] eq "via"} {
              lassign $other kind other_via vx vy
              if {abs($vx - $x) + abs($vy - $y) < $tap_via_clearance} {
                set clear 0
                break
              }
            }
          }
          foreach point [concat $taken $excluded_taps] {
            lassign $point tap_net tx ty
            if {$tap_net eq $name && abs($tx - $x) + abs($ty - $y) < 300} {
              set clear 0
            }
          }
          if {!$clear || [near_cut $cuts [[$via getBottomLayer] getName] $x $y $tap_cut_clearance]} {
            continue
          }
          # The pad keeps the line-end clearance along its layer's tracks and
          # stays off the neighbouring tracks' metal.
          if {$horizontal} {
            set clearances [list $tap_pad_side $tap_pad_end]
          } else {
            set clearances [list $tap_pad_end $tap_pad_side]
          }
          foreach pad [$via getBoxes] {
            if {[$pad getTechLayer] eq $pad_layer && [metal_near [$pad_layer getName] [expr {$x + [$pad xMin]}] \
                [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}] {*}$clearances]} {
              set clear 0
            }
          }
          if {$clear} {
            set best [list $distance $layer $pad_layer $via $x $y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "leaf net $name has no stretch of wire for the branch of [[$iterm getInst] getName]"
    }
    lassign $best distance layer pad_layer via x y
    lappend taken [list $name $x $y]
    set flop [[$iterm getInst] getName]
    $iterm disconnect
    set branch [odb::dbNet_create $block "spare_branch_$flop"]
    $iterm connect $branch
    set bterm [odb::dbBTerm_create $branch "spare_tap_$flop"]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    # The via's cut stands as a blockage, so that the branch keeps its own
    # cuts clear of it.
    foreach pad [$via getBoxes] {
      set box [list [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]]
      if {[$pad getTechLayer] eq $pad_layer} {
        odb::dbBox_create $bpin $pad_layer {*}$box
        index_metal [$pad_layer getName] {*}$box
      } elseif {[[$pad getTechLayer] getType] eq "CUT"} {
        odb::dbObstruction_create $block [$pad getTechLayer] {*}$box
      }
    }
    $bpin setPlacementStatus FIRM
    lappend branches [list [$branch getName] $name [$layer getName] $x $y [$via getName]]
    puts [format "branch: %s to %s by %s at %.3f %.3f, %.2f um from the clock pin" $flop $name [$via getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
  }
  incr shapes [hold_boxes $net $boxes]
  incr held
}

set stream [open $::env(SPARE_TO).covered w]
foreach entry [lsort -unique $covered] {
  puts $stream [join $entry]
}
close $stream
if {[llength $covered] > 0} {
  error "[llength [lsort -unique [lmap entry $covered {lindex $entry 0}]]] spare flops lie under held M2, see $::env(SPARE_TO).covered"
}
set new_nets {}
foreach name $changed {
  if {![info exists is_leaf($name)]} {
    lappend new_nets $name
  }
}
puts "held wires: $held nets with $shapes shapes held, [llength $new_nets] new nets and [llength $branches] branches to route"
set stream [open $::env(SPARE_TO).branches w]
foreach entry $branches {
  puts $stream [join $entry]
}
close $stream

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
set violations_file $::env(SPARE_REPORTS)/held_route_drc.rpt
detailed_route -output_drc $violations_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers routing violations remain, see $violations_file"
}
foreach name [concat $new_nets [lmap entry $branches {lindex $entry 0}]] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name was not routed"
  }
}
write_def $::env(SPARE_TO).def
