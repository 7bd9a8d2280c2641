# LIBRARIES AND LAYOUT
set corner $::env(GATE_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GATE_LAYOUT).def
read_spef $::env(GATE_LAYOUT).spef

# CONSTRAINTS
# The mode's own constraints, read with one corner loaded and its role named
# as sign-off names it.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(GATE_SDC)
set mode $::env(GATE_MODE)

# STAND-IN FOR SHIFT
# With scan_en held at 1 on a gate's test enable, the timer passes no rising
# edge through the gate, so the macros behind the ECO's gates have no path
# in shift. GATE_FREE_SCAN_EN=1 takes the case analysis off scan_en, so that
# the paths of both its values are timed, a superset of the shift paths.
if {[info exists ::env(GATE_FREE_SCAN_EN)] && $::env(GATE_FREE_SCAN_EN) eq "1"} {
  unset_case_analysis [get_ports scan_en]
  puts "scan_en: case analysis taken off"
}

proc report_line {label value} {
  puts [format "GATES %s %s %s: %s" $::corner $::mode $label $value]
}

# MACRO CLOCK PINS
set clock_pins {}
foreach object [get_pins u_bank*.u_ram/*clk] {
  lappend clock_pins [list [get_full_name $object] $object]
}
foreach entry [lsort -index 0 $clock_pins] {
  lassign $entry pin object
  report_line "clock pin $pin" [format "arrival %.1f ps, slew %.1f ps" \
    [get_property $object arrival_max_rise] [get_property $object slew_max_rise]]
}

# WORST PATHS
proc worst {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    report_line $label "no path"
    return
  }

  # One path comes from each path group, so the worst is picked here.
  set slack ""
  foreach path $paths {
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  report_line $label [format "%.2f ps at %s" $slack $endpoint]
}

set data_pins [get_pins -quiet {u_bank*.u_ram/wen_in u_bank*.u_ram/ren_in u_bank*.u_ram/waddr_in* u_bank*.u_ram/raddr_in* \
  u_bank*.u_ram/wdata_in* u_bank*.u_ram/wmask_in*}]
set gate_enables [get_pins -quiet u_bank*.u_*_gate.u_icg/ENA]
worst "macro input setup" max -to $data_pins
worst "macro input hold" min -to $data_pins
worst "macro output setup" max -through [get_pins u_bank*.u_ram/rdata_out*]
worst "macro output hold" min -through [get_pins u_bank*.u_ram/rdata_out*]
if {[llength $gate_enables] > 0} {
  worst "gate enable setup" max -to $gate_enables
  worst "gate enable hold" min -to $gate_enables
}
report_line "block setup" [format "%.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_line "block hold" [format "%.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# One path in full, such as make clock_gate_timing GATE_PATH_TO=u_bank0.u_ram/ren_in
if {[info exists ::env(GATE_PATH_TO)] && $::env(GATE_PATH_TO) ne ""} {
  report_checks -path_delay max -to [get_pins $::env(GATE_PATH_TO)] -fields {cap slew fanout} -digits 1
}
