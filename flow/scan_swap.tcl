source flow/setup.tcl
read_db $::env(RESULTS_DIR)/2_power_grid.odb
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# Synchronizer stages stay off the chains. Some have their reset tied off and
# map to plain flops, so they are found by the instance names that the RTL
# gives its synchronizer modules.
set sync_instances {}
foreach file $::env(RTL_FILES) {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pattern {\m(?:uoq_sync|uoq_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(}
  foreach {match name} [regexp -all -inline $pattern $text] {
    lappend sync_instances $name
  }
}
if {[llength $sync_instances] == 0} {
  error "no synchronizer instance found in $::env(RTL_FILES)"
}

# FLOP SWAP
# Every plain rising-edge flop becomes the scan flop of the same drive and
# threshold voltage. Both have only QN, so the logic is unchanged. The TAP
# flops keep their asynchronous clear and stay off the chains. Until the
# chains are stitched, SE hangs on scan_en and SI shares the D net, so no
# pin floats and placement is not pulled by scan wiring.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set path [split $name {./}]
  if {[lindex $path 0] eq "u_tap"} {
    dict incr kept "TAP flops"
    continue
  }
  set in_sync 0
  foreach level [lrange $path 0 end-1] {
    if {$level in $sync_instances} {set in_sync 1}
  }
  if {$in_sync} {
    dict incr kept "synchronizer flops"
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}
check_supply_pins

set lines {}
dict for {kind count} $swapped {
  lappend lines [format "%-50s %6d" $kind $count]
}
dict for {kind count} $kept {
  lappend lines [format "%-50s %6d  not swapped" $kind $count]
}
lappend lines "synchronizer instances: [lsort -unique $sync_instances]"
set stream [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

report_design_area
write_stage 3_scan_swap
