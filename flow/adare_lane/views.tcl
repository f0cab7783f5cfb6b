foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(LAYOUT_HOOKS)

# The view writer counts the clock port's driving cell into every arc, which
# makes hold at the top look better than it is, so the lane's constraints
# are read without their port drivers.
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
  error "SKIP_PORT_DRIVERS must be set to write the lane's timing views"
}

# A routed lane is timed on its built tree and extracted wires, a placed one
# on estimates.
set routed [info exists ::env(RC_RULES)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routes $::env(RC_RULES)
} else {
  estimate_parasitics -placement
}
check_setup -verbose
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 1

write_timing_model -library_name adare_lane_$::env(CORNER) -cell_name adare_lane $::env(VIEW_LIB)

# abstract, written once with the slow view
# The top places mirrored copies of the lane, which the abstract must allow.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS BLOCK line in $::env(VIEW_LEF)"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file $text
  close $file
}
