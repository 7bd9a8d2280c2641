source flow/route_setup.tcl
read_db $::env(LEAF_LAYOUT).odb
source $::env(SET_RC_TCL)
read_spef $::env(LEAF_LAYOUT).spef
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set block [ord::get_db_block]

# ARRIVALS
# Each sink's clock arrival, midway between early and late, on every leaf
# net named in LEAF_NETS.
set stream [open $::env(LEAF_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set count 0
foreach name $names {
  if {![string match clknet_leaf_* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf net $name is not in $::env(LEAF_LAYOUT)"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [string map {\\ ""} [$iterm getName]]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || [string match -nocase *inf* "$early $late"]} {
      error "leaf arrivals: [$iterm getName] has no clock arrival"
    }
    puts [format "LEAF %s %s %.3f" $name [string map {\\ ""} [$iterm getName]] [expr {($early + $late) / 2.0}]]
    incr count
  }
}
if {$count == 0} {
  error "leaf arrivals: no leaf net sinks"
}
