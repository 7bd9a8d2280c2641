# HELD WIRES
# The router also moves the wires next to the ones it routes, so every net
# that the spares leave alone becomes special wiring in this scratch session
# and only the changed nets are routed. The session reads the DEF, since
# turning the nets of a saved database special stops the tool.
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
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set is_changed($name) 1
}

# RELEASED
# A spare flop has M2 of its own over most of its width, so a net whose M2
# crosses one cannot be held and is routed again, as is each net that an
# earlier attempt found in a violation with the spares' nets.
set released {}
if {[file exists $::env(SPARE_RELEASE)]} {
  set stream [open $::env(SPARE_RELEASE)]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
      set is_released($name) 1
    }
  }
  close $stream
}
set clearance 36
set flops {}
foreach inst [$block getInsts] {
  if {[string match "spare_*_SDFH_*" [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend flops [$box yMin] [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
      [$box yMin] [$box yMax]]
  }
}
proc over_flop {flops x0 y0 x1 y1} {
  set row [expr {($y0 / 270) * 270}]
  foreach base [list [expr {$row - 270}] $row [expr {$row + 270}]] {
    if {![dict exists $flops $base]} {
      continue
    }
    foreach box [dict get $flops $base] {
      lassign $box left right bottom top
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        return 1
      }
    }
  }
  return 0
}

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [info exists is_changed($name)]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set items [odb::dbWireShapeItr]
  $items begin $wire
  set boxes {}
  set release [info exists is_released($name)]
  while {!$release && [$items next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend boxes [list via $via $x $y]
      if {[$via getName] in {VIA12 VIA23}} {
        set release [over_flop $flops [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]
      }
    } else {
      set layer [$shape getTechLayer]
      lappend boxes [list rect $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$layer getName] eq "M2"} {
        set release [over_flop $flops [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$release} {
    odb::dbWire_destroy $wire
    lappend released $name
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
    }
  }
  incr shapes [llength $boxes]
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held wires: $held nets with $shapes shapes held, [llength $changed] changed and [llength $released] released nets to route"
set stream [open $::env(SPARE_TO).released w]
puts $stream [join [lsort $released] \n]
close $stream

# ROUTE
# The flow took the clock leaf nets up to M6 and M7. Routed again among the
# held wires on the lower layers, one leaf net reached a sink with 15 ps of
# wire and lost 14 ps of hold at FF, so clock nets start at SPARE_CLOCK_LAYERS.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(SPARE_CLOCK_LAYERS)
global_route -verbose
set violations_file $::env(SPARE_REPORTS)/held_route_drc.rpt
detailed_route -output_drc $violations_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers routing violations remain, see $violations_file"
}
foreach name [concat $changed $released] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "changed net $name was not routed"
  }
}
write_def $::env(SPARE_TO).def
