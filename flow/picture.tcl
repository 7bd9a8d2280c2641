read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set picture $::env(RESULTS_DIR)/$stage
if {[info exists ::env(PICTURE_NAME)]} {
  set picture $::env(PICTURE_NAME)
}
read_def $::env(RESULTS_DIR)/$stage.def

# Display controls are refused without a window, so each picture names its
# options. The rails hide the cells, and the M8 and M9 mesh covers
# everything, so the mesh is drawn on its own.
set hidden {}
foreach layer {M1 M2 M3 V1 V2 V3 M8 M9 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$hidden $picture.png

set lower {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend lower -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$lower ${picture}_supply.png
