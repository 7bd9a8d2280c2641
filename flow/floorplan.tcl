# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design uoq
source $::env(SET_RC_TCL)
read_constraints $::env(FLOW_SDC)

# OUTLINE
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

# MACRO ROW
# The side bank sits in the middle because all eight slots read it. Each
# macro has its pins on the west edge, so it keeps R0 and its wrapper is
# placed in the channel to its west.
set bank_order {0 1 2 3 8 4 5 6 7}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_bank([0-8])[./]} [$inst getName] -> bank]} {
      error "macro [$inst getName] is not in a bank wrapper"
    }
    dict set macros $bank $inst
  }
}
if {[dict size $macros] != 9} {
  error "expected nine bank macros, found [dict size $macros]"
}

# A pitch of 306 sites (16.52 um) leaves each 8.36 um macro a channel of
# 8.16 um and keeps every macro on the site grid. The west strip holds the
# APB and TAP logic and the first fill stage, the east strip the second.
set macro_master [[dict get $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_pitch [expr {306 * $site_width}]
set channel_width [expr {$macro_pitch - $macro_width}]
# The row with the channel west of its first macro is centred, so the
# west and east strips that hold the two fill stages are equally wide.
set row_span [expr {$channel_width + 8 * $macro_pitch + $macro_width}]
set west_strip [expr {($core_width - $row_span) / 2.0}]
set first_macro_x [expr {$core_left + round(($west_strip + $channel_width) / $site_width) * $site_width}]

# The macros' M4 pins sit on a 48 nm pitch from the macro's edge, so the
# macro must start on the M4 track grid or the router finds no access to
# its pins. The row steps down from y 58 um to the first row edge on it.
set macro_row [expr {round(58.0 / $row_height)}]
while {round(($core_bottom + $macro_row * $row_height) * 1000) % 48 != 0} {
  incr macro_row -1
}
set macro_y [expr {$core_bottom + $macro_row * $row_height}]

set column_left {}
foreach bank $bank_order position {0 1 2 3 4 5 6 7 8} {
  set x [expr {$first_macro_x + $position * $macro_pitch}]
  place_macro -macro_name [[dict get $macros $bank] getName] \
    -location [list $x $macro_y] -orientation R0 -exact
  [dict get $macros $bank] setPlacementStatus FIRM
  dict set column_left $bank [expr {$x - $channel_width}]
}
check_macros

# KEEP-OUTS AND TAPS
# Rows are cut one halo around each macro, which leaves rows of about 6 um in
# the channels. Row pieces that short can be left without a tap, so every
# row is checked for one.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

set taps_in_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps_in_row $y $x
  }
}
set bare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_in_row [$box yMin]]} {
    foreach x [dict get $taps_in_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {incr found}
    }
  }
  if {$found == 0} {lappend bare_rows [$row getName]}
}
if {[llength $bare_rows] > 0} {
  error "[llength $bare_rows] rows have no tap, such as [lrange $bare_rows 0 4]"
}

# PINS
# Pins are snapped to the nearest free track, which is expected here.
suppress_message PPL 70

proc place_along {ports side from to layers} {
  global die_right die_top
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      north {set location [list $position $die_top]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $die_right $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Decode slot s lies above bank s, valid and ready above the side bank.
foreach bank $bank_order {
  set left [dict get $column_left $bank]
  set right [expr {$left + $channel_width + $macro_width}]
  if {$bank == 8} {
    set middle [expr {($left + $right) / 2.0}]
    place_along {dec_valid dec_ready} north [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M5 M7}
  } else {
    set ports [concat [bus dec_uop [expr {64 * $bank}] [expr {64 * $bank + 63}]] \
                      [bus dec_side [expr {8 * $bank}] [expr {8 * $bank + 7}]]]
    place_along $ports north [expr {$left + 0.5}] [expr {$right - 0.5}] {M5 M7}
  }
}

# Rename slot k lies in the k-th eighth of the south edge.
set eighth [expr {$core_width / 8.0}]
for {set slot 0} {$slot < 8} {incr slot} {
  set left [expr {$core_left + $slot * $eighth}]
  set ports [concat [bus ren_uop [expr {96 * $slot}] [expr {96 * $slot + 95}]] \
                    [bus ren_side [expr {8 * $slot}] [expr {8 * $slot + 7}]]]
  place_along $ports south [expr {$left + 0.6}] [expr {$left + $eighth - 0.6}] {M5 M7}
}
set middle [expr {$core_left + $core_width / 2.0}]
place_along {ren_valid ren_ready} south [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M5 M7}

# Bit i of the fill bus enters and leaves at the same height.
set fill_bottom [expr {$core_bottom + 46.0}]
set fill_top [expr {$core_bottom + 94.0}]
place_along [bus fill_in 0 599] west $fill_bottom $fill_top {M4 M6}
place_along [bus fill_out 0 599] east $fill_bottom $fill_top {M4 M6}

# Chains 0 to 11 start and end below the fill bus, chains 12 to 23 above it.
set lower {}
set upper {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain < $::env(SCAN_CHAINS) / 2} {
    lappend lower "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend upper "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set apb [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31] apb_pready apb_pslverr]
set lower [concat $lower scan_mode scan_en $apb rst_n clk]
set upper [concat $upper tap_trst_n tap_tck tap_tms tap_tdi tap_tdo]
place_along $lower west 1.0 [expr {$fill_bottom - 1.0}] {M4 M6}
place_along $upper west [expr {$fill_top + 1.0}] [expr {$die_top - 1.0}] {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}

# FILL PIPE REGIONS
# The first stage is held at the west edge and the second at the east edge,
# so the full cycle between them covers the crossing. Stages are told apart
# by the port that each flop's data comes from or goes to.
proc through_buffers {iterm direction} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {lappend inputs $pin}
      if {[$pin isOutputSignal]} {lappend outputs $pin}
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [$master isSequential]} {
      return $inst
    }
    set next [expr {$direction eq "in" ? [lindex $outputs 0] : [lindex $inputs 0]}]
    set net [$next getNet]
    if {$net eq "NULL"} {return $inst}
    set found {}
    foreach other [$net getITerms] {
      if {$other ne $next} {lappend found $other}
    }
    if {[llength $found] != 1} {return $inst}
    set iterm [lindex $found 0]
  }
  return [$iterm getInst]
}

set stage_flops [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {fill_in\[*} $name]} {
    set side west
  } elseif {[string match {fill_out\[*} $name]} {
    set side east
  } else {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [through_buffers $iterm [expr {$side eq "west" ? "in" : "out"}]]
    if {[regexp {^u_fill[./]} [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict lappend stage_flops $side $inst
    }
  }
}

# Each fill stage fills its strip but for the macros' keep-out and a row
# of clearance.
set fill_width [expr {min(10.0, $west_strip - 1.2)}]
set boxes [dict create \
  west [list $core_left $fill_bottom [expr {$core_left + $fill_width}] $fill_top] \
  east [list [expr {$core_right - $fill_width}] $fill_bottom $core_right $fill_top]]
foreach side {west east} {
  set flops [lsort -unique [dict get $stage_flops $side]]
  if {[llength $flops] != 600} {
    error "fill stage at the $side edge: found [llength $flops] flops of u_fill, expected 600"
  }
  set region [odb::dbRegion_create $block fill_$side]
  $region setRegionType INCLUSIVE
  lassign [dict get $boxes $side] x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  foreach flop $flops {
    $region addInst $flop
  }
}

# REPORT
report_design_area
write_stage 1_floorplan
