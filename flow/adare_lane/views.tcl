foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# The view writer counts the clock port's driving cell into every arc, which
# makes hold at the top look better than it is, so the lane's constraints
# are read without their port drivers.
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
  error "SKIP_PORT_DRIVERS must be set to write the lane's timing views"
}
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)

estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name adare_lane_$::env(CORNER) -cell_name adare_lane $::env(VIEW_LIB)

# abstract, written once with the slow view
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
