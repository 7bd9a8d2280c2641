# LIBRARIES AND LAYOUT
set corner $::env(STUDY_CORNER)
set role [dict get {SS slow FF fast} $corner]
set side [dict get {SS max FF min} $corner]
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
read_def $::env(STUDY_LAYOUT).def
read_spef $::env(STUDY_LAYOUT).spef

# CONSTRAINTS
# The release's own constraints, with the corner named as sign-off names it.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(STUDY_SDC)

set macro_inputs [get_pins u_bank*.u_ram/*]
set macro_outputs [get_pins u_bank*.u_ram/rdata_out*]

proc worst {stage label args} {
  set paths [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no path $label"
  }

  # One path comes from each path group, so the worst is picked here.
  set slack ""
  foreach path $paths {
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "STUDY %s %s %s %s: %.2f ps at %s" $::corner $::side $stage $label $slack $endpoint]
}

proc measure {stage} {
  worst $stage "to macro inputs" -to $::macro_inputs
  worst $stage "from macro outputs" -through $::macro_outputs
  puts [format "STUDY %s %s %s whole block: %.2f ps" $::corner $::side $stage [expr {[sta::worst_slack_cmd $::side] * 1e12}]]
}

# WITHOUT AND WITH THE GRADE'S DERATES
measure "without"
source constraints/uoq_1000/macro_derates.tcl
measure "with"
