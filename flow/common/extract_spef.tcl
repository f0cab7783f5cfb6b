foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cut resistances
# The technology LEF gives the cut layers no resistance, and the extractor
# takes a via's resistance from its cut layer in the database, not from
# set_layer_rc. Without them it reads a third less resistance.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCES) {
  [$tech findLayer $layer] setResistance $ohms
}

# one model of the rules for every corner, as sign-off extracts
define_process_corner -ext_model_index 0 $::env(DESIGN)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
