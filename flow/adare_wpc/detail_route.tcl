set ::clock_tree_built 1
source flow/adare_wpc/open_scenes.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# route on the global routes' guides
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# repair on the extracted routes, at both corners in both modes
# Most of this repair is hold, which may take the kit's hold buffers. The
# constraints are read again on the extracted routes, so that the port
# budgets count from the registers that sign-off takes. The finishing
# stage judges hold again on parasitics extracted as sign-off extracts them.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
extract_routes $::env(RC_RULES)
read_mode_constraints
repair_on_routes $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(RC_RULES)

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

extract_routes $::env(RC_RULES)
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_summary $::env(REPORT_DIR)/summary_route.txt
