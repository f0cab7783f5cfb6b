# Every net but the touched ones is made special in this session, so its
# database is scratch. The stage takes only the touched nets' wiring from
# the DEF that it writes.
set ::clock_tree_built 1
source $::env(OPEN_SCRIPT)
source flow/eco_wiring.tcl
source $::env(ECO_HOOKS)

set touched [apply_patch $::env(PATCH)]
set loaded [lsort [load_wiring $::env(KEPT_WIRING)]]
if {$loaded ne $touched} {
  error "the kept wiring names [llength $loaded] nets, the patch touches [llength $touched]"
}
hold_nets $touched

foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Only the touched nets are left to route, so the signal layers bound their
# new branches alone.
set_routing_layers -signal $::env(BRANCH_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -congestion_report_file $::env(REPORT_DIR)/eco_branch_congestion.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_branch_drc.rpt -verbose 1

set faults [count_route_faults $::env(REPORT_DIR)/eco_branch_check.rpt]
if {$faults > 0} {
  error "$faults routing faults on the new branches within $::env(BRANCH_LAYERS)"
}
write_def $::env(ROUTED_DEF)
