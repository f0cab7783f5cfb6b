set ::clock_tree_built 1
source flow/adare_wpc/open_scenes.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# parasitics as sign-off extracts them
# The router's own extraction reads the long wires of the clock trunks up to
# 3.3 ps a stage faster than sign-off's extractor does, which puts the
# coupling of each long wire at its far end. Hold is therefore judged again
# on the routes extracted as sign-off extracts them.
read_routed_parasitics $::env(SPEF)
report_worst_slack -max
report_worst_slack -min
write_summary $::env(REPORT_DIR)/summary_finish_before_repair.txt

# hold and slew repair on these parasitics
# The timer gives a net held by case analysis no slew, where sign-off gives
# it its driver's, so test_mode's case analysis is lifted for the slew
# repair, which comes last since the timing is not read again. The routed
# timing reports read the result on an extraction of the final DEF.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
repair_hold $::env(ROUTED_HOLD_MARGIN)
foreach mode $::env(MODES) {
  set_mode $mode
  unset_case_analysis [get_ports test_mode]
}
set_mode [lindex $::env(MODES) 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design {*}$::repair_design_options
report_check_types -max_slew -max_capacitance -max_fanout -violators
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/finish_drc.rpt -verbose 1

# fill
# Filler cells go into the gaps of every row after routing. They carry only
# the rails, which the router has already met. The RVT clock cells need
# fillers of their own implant beside them.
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

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file rootname $::env(OUTPUT_DB)].v
