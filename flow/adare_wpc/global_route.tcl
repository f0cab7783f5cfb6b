set ::clock_tree_built 1
source flow/adare_wpc/open_scenes.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/power_grid.tcl

# layers
# Long top nets cross the lanes on M6 and M7.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# room around the short M3 pads of the supply via stacks
# The rings are for the router alone, so they come after the clock trees:
# the placement and the tree builder don't see them.
puts "power grid: [keep_out_m3_pads {VDD VSS}] M3 pads of the supply via stacks inside rings of routing obstructions"

# route
# A route with overflow stops the stage.
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_summary $::env(REPORT_DIR)/summary_global_route_before_repair.txt

# repair on the global routes, at both corners in both modes
# Hold cells that drive the SRAMs' data pins break the slew limit, so the
# limits are repaired after hold, and hold once more after that: left to
# the routed stage, the resizing of those cells cost hold again there.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
repair_design
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_summary $::env(REPORT_DIR)/summary_global_route.txt

# Detailed routing follows only where setup is nearly met on these routes.
foreach scene [sta::scenes] {
  set worst [sta::worst_slack -max -scene [$scene name]]
  if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
    error [format "setup misses by %.1f ps in %s on the global routes, more than the %s ps that detailed routing may take up" \
      [expr {-$worst}] [$scene name] $::env(ROUTE_SETUP_LIMIT)]
  }
}

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
