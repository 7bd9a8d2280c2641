# The spliced DEF becomes the routed database of the spares.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_FROM).def
set block [ord::get_db_block]

# SUPPLIES
# A database read from DEF has no connection rules, so the grid's are set
# again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DONT TOUCH
# Spare gates and ties keep their size and place through any later repair.
# The flops stay free, since the tree builder stops on a dont_touch flop.
set count 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![string match "*_SDFH_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr count
  }
}
puts "spares: $count spare gates and ties are dont_touch"
check_placement -verbose
write_db $::env(SPARE_TO).odb
write_def $::env(SPARE_TO).def
