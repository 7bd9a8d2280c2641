set def $::env(SHIFT_DEF)
set spef $::env(SHIFT_SPEF)
set vcd $::env(SHIFT_VCD)
set output $::env(SHIFT_POWER)
file delete -force $output
foreach input [list $def $vcd constraints/uoq_shift.sdc] {
  if {![file exists $input]} {
    error "shift power: missing $input"
  }
}

set_thread_count 3

# LIBRARIES
# Power is taken at the typical corner, as sign-off takes the workload's.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $libs] != 1} {
      error "shift power: [llength $libs] typical $group $vt libraries in $lib_dir"
    }
    read_liberty [lindex $libs 0]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# DESIGN
read_def $def
read_sdc constraints/uoq_shift.sdc
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics estimated
}

# ACTIVITY
# The scan shift bench dumps its last cycles of random scan data, with clk
# and apb_pclk at 10 ns. Every pin that the clocks do not reach must take its
# activity from that dump.
read_vcd -scope scan_shift_tb/dut $vcd
set sources [dict create vcd 0 clock 0]
foreach pin [get_pins -hierarchical *] {
  dict incr sources [lindex [get_property $pin activity] 2]
}
set pins [tcl::mathop::+ {*}[dict values $sources]]
set annotated [expr {[dict get $sources vcd] + [dict get $sources clock]}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
  error "shift power: activity of $annotated of $pins pins from the dump and the clocks ($sources)"
}

# POWER
report_power
set power [sta::design_power [sta::cmd_corner]]
if {[llength $power] != 24} {
  error "shift power: the power summary has [llength $power] figures, expected 24"
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

set stream [open $output w]
puts $stream "shift_power_mw [format %.4f [expr {1000.0 * [lindex $power 3]}]]"
puts $stream "macro_liberty_mw [format %.4f [expr {1000.0 * [lindex $power 19]}]]"
puts $stream "macros $macros"
puts $stream "parasitics $parasitics"
puts $stream "annotated_pins $annotated"
puts $stream "pins $pins"
close $stream
puts "shift power [format %.3f [expr {1000.0 * [lindex $power 3]}]] mW on $def, $annotated of $pins pins annotated, parasitics $parasitics"
