set ::clock_tree_built 1
source flow/common/open_corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# route on the global routes' guides
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# fill
# Filler cells go into the gaps of every row after routing. They carry only
# the rails, which the router has already met.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose

# The router's checker runs again with the fill in.
set markers [detailed_route -check_only -output_drc $::env(REPORT_DIR)/final_drc.rpt]
set opens [check_wiring]
if {$opens > 0} {
  error "$opens wiring faults after routing"
}

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file rootname $::env(OUTPUT_DB)].v

extract_routes $::env(RC_RULES)
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_summary $::env(REPORT_DIR)/summary_route.txt
write_clock_report $::env(REPORT_DIR)/clock_route.txt eng_clk
