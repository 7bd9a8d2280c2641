# The routed DEF is read into a new database and extracted there by the
# open OpenROAD, whose extraction is the one sign-off uses. The router's own
# extraction split the wires into other segments and read 2.4 ps faster on
# the worst hold path at FF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_FROM).def

# Vias get the cut resistances that sign-off gives them, since the platform
# leaves them at zero.
foreach {layer ohms} $::env(IR_LAYER_OHMS) {
  if {[string match V* $layer]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_TO).spef
