# PORT REGISTERS
# Registers on port paths are found by walking from the interface ports
# through logic to the first sequential cell on each side.
set block [ord::get_db_block]
proc plain {name} {
  return [string map {\\ ""} $name]
}

set port_registers {}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(dec_|ren_|fill_|apb_p(sel|enable|write|addr|wdata|rdata|ready|slverr)|tap_(tms|tdi|tdo))} \
        [$bterm getName]]} {
    lappend nets [list [$bterm getNet] [$bterm getIoType]]
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net direction
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[[$inst getMaster] isSequential]} {
      dict set port_registers [plain [$inst getName]] 1
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL"} {
        lappend nets [list [$next getNet] $direction]
      }
    }
  }
}

# MACROS
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [plain [$inst getName]] 1
  }
}

# ARRIVALS
# An arrival is taken midway between early and late, as sign-off counts it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # An unclocked pin reads INF or -INF, which Tcl takes for a number.
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      [string match -nocase *inf* "$early $late"]} {
    error "clock report: [get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

proc section {clock group arrivals reference} {
  if {[llength $arrivals] == 0} {
    error "clock report: $clock has no $group"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set off [expr {max($last - $reference, $reference - $first)}]
  puts [format "%-10s %-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $arrivals] \
    $first $mean $last [expr {$last - $first}] $off]
}

# REPORT
puts "CLOCK ARRIVALS, ps, rising edge, corner [lindex $::env(CORNERS) 0]"
puts [format "%-10s %-16s %6s %9s %9s %9s %9s %9s" clock sinks count first mean last spread off_mean]
foreach clock {clk apb_pclk tap_tck} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "clock report: $clock is not propagated"
  }
  set registers {}
  set port_side {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macro_names $cell]} continue
    set time [arrival $pin]
    lappend registers $time
    if {[dict exists $port_registers $cell]} {
      lappend port_side $time
    }
  }
  if {[llength $registers] == 0} {
    error "clock report: $clock has no registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  section $clock registers $registers $mean
  section $clock port_registers $port_side $mean
  if {$clock eq "clk"} {
    set macros {}
    foreach cell [dict keys $macro_names] {
      foreach pin [get_pins -of_objects [get_cells $cell] -filter is_clock] {
        lappend macros [arrival $pin]
      }
    }
    if {[llength $macros] != 2 * [dict size $macro_names]} {
      error "clock report: found [llength $macros] macro clock pins, expected [expr {2 * [dict size $macro_names]}]"
    }
    section $clock macros $macros $mean
  }
}
puts "off_mean: largest distance of an arrival from the mean at all registers of the clock"
report_clock_skew -digits 1
