foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(LAYOUT_HOOKS)

# The view writer counts each input's driving cell into its arcs, so the
# constraints are read without their port drivers.
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
  error "SKIP_PORT_DRIVERS must be set to write the top's timing views"
}

# routed top, on its built trees and extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_propagated_clock [all_clocks]
extract_routes $::env(RC_RULES)
check_setup -verbose
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 1

write_timing_model -library_name adare_wpc_$::env(CORNER) -cell_name adare_wpc $::env(VIEW_LIB)

# abstract, written once with the slow view
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
