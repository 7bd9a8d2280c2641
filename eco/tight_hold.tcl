# The capture flops with little hold slack at one corner and mode of the
# database that the spares go into, one line each: instance, pin, slack in ps.
# A spare flop added to a leaf net delays the clock of every flop on it, so
# the spares keep off the leaf nets of these flops.
source flow/route_setup.tcl
set from $::env(ECO_FROM)
set mode $::env(ECO_MODE)
read_db $from.odb
source $::env(SET_RC_TCL)
read_spef $from.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_STEM)$mode.sdc

set limit $::env(SPARE_LEAF_HOLD)
set paths [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
set stream [open $::env(TIGHT_OUT) w]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slash [string last / $pin]
  if {$slash < 0} {
    # an output port
    continue
  }
  puts $stream [format "%s %s %.2f" [string range $pin 0 [expr {$slash - 1}]] \
    [string range $pin [expr {$slash + 1}] end] [get_property $path slack]]
}
close $stream
puts [format "tight_hold %s %s: %d endpoints under %s ps, worst %.2f ps" $::env(CORNERS) $mode \
  [llength $paths] $limit [expr {[sta::worst_slack_cmd min] * 1e12}]]
