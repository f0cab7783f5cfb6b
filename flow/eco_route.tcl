# Every net but the touched ones is made special in this session, so its
# database is scratch. The stage takes only the touched nets' wiring from
# the DEF that it writes.
set ::clock_tree_built 1
source $::env(OPEN_SCRIPT)
source flow/eco_wiring.tcl
source $::env(ECO_HOOKS)

set touched [apply_patch $::env(PATCH)]
set wiring [read_wiring $::env(KEPT_WIRING)]
if {[lsort [dict keys $wiring]] ne $touched} {
  error "the kept wiring names [dict size $wiring] nets, the patch touches [llength $touched]"
}
load_wiring $wiring

# The router moves a net's own sound wires too, so a net that gains pins
# holds its kept wiring as special wires, and only its new pins and the
# kept pin nearest them are left on it to route. Nets that gain no pin are
# held with the rest.
set block [ord::get_db_block]
set routed {}
dict for {name orders} $wiring {
  if {![dict get $orders route]} {
    continue
  }
  lappend routed $name
  set net [$block findNet $name]
  if {[llength [dict get $orders detach]] == 0} {
    continue
  }
  set detached {}
  foreach pin [dict get $orders detach] {
    lappend detached [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
  }
  hold_wire $net $detached
  foreach iterm $detached {
    set inst [$iterm getInst]
    set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch [lindex $keep 0]
    $net setDoNotTouch [lindex $keep 1]
  }
}
hold_nets $routed

foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Only the touched nets are left to route, so the signal layers bound their
# new branches alone. A pin that the router finds no access to among the
# held wires stops it before it routes, and every routed net is then named
# as a fault, so that the next round takes each to its next kept pin.
lassign [split $::env(BRANCH_LAYERS) -] bottom top
set stopped [catch {
  set before [route_markers $::env(REPORT_DIR)/eco_branch_before.rpt]
  set_routing_layers -signal $::env(BRANCH_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -congestion_report_file $::env(REPORT_DIR)/eco_branch_congestion.rpt
  detailed_route -output_drc $::env(REPORT_DIR)/eco_branch_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
} message]
if {$stopped} {
  set file [open $::env(REPORT_DIR)/eco_branch_faults.txt w]
  puts $file [join $routed " "]
  close $file
  error "the route of the new branches stopped: $message"
}

set faults [count_new_route_faults $::env(REPORT_DIR)/eco_branch_check.rpt $before $::env(REPORT_DIR)/eco_branch_faults.txt]
if {$faults > 0} {
  error "$faults routing faults on the new branches within $::env(BRANCH_LAYERS)"
}
write_def $::env(ROUTED_DEF)
