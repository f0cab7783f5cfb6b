source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/adare_wpc/scan_chains.tcl

# The placer weights nets by timing but keeps no buffers of its own, which
# it would size against placement wires. Repair after placement buffers
# what is still needed.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(SEED)

# scan chains by clock tree and location
# A clock with two chains is cut in two at the median x. Each chain's pins
# sit on the south edge at the places that SCAN_PINS gives, which the
# hand-off fixes, or where the floorplan put them if it gives none.
set roots [root_table $::env(SCAN_ROOTS)]
set twins [twin_table $::env(SCAN_TWINS)]
set members [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact [dict values $twins] [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domain [clock_domain $inst $roots]
  if {$domain eq ""} {
    error "scan flop [$inst getName] reaches no known clock root"
  }
  lassign [$inst getLocation] x y
  dict lappend members $domain [list $inst $x $y]
}
set chains_of [dict create]
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] chain clock
  dict lappend chains_of $clock $chain
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
foreach clock [dict keys $chains_of] {
  set flops [lsort -integer -index 1 [dict get $members $clock]]
  set clock_chains [dict get $chains_of $clock]
  set count [llength $flops]
  set part 0
  foreach chain $clock_chains {
    set first [expr {$part * $count / [llength $clock_chains]}]
    set last [expr {($part + 1) * $count / [llength $clock_chains] - 1}]
    set order [keep_off_end [strip_order [lrange $flops $first $last] $::env(SCAN_STRIP_WIDTH)] \
      $::env(SYNC_FIRST_STAGE)]
    lassign [stitch_chain $order $chain $::env(SCAN_OUT_BUFFER)] head tail
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {$::env(SCAN_PINS) eq ""} {
        break
      }
      if {![dict exists $::env(SCAN_PINS) $pin]} {
        error "SCAN_PINS gives no place for $pin"
      }
      place_pin -pin_name $pin -layer $::env(PIN_LAYER_SOUTH) -location [list [dict get $::env(SCAN_PINS) $pin] 0] \
        -force_to_die_boundary
    }
    puts "scan: chain $chain on $clock, [llength $order] flops, ends on [$tail getName]"
    puts $report "chain $chain $clock [llength $order]"
    incr part
  }
}
close $report

# scan outputs held low outside scan test
# As in the lanes, each of the top's own chains reaches its output buffer
# through an AND gate with test_mode, so that every scan_out is 0 in
# operation and shows its chain only in scan test.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set test_mode [[$block findBTerm test_mode] getNet]
foreach pair $::env(SCAN_CHAINS) {
  set chain [lindex [split $pair :] 0]
  set buffer [$block findInst scan_out_buffer_$chain]
  set input [$buffer findITerm A]
  set chain_end [$input getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  $input disconnect
  $input connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}
detailed_placement

estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_tns

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
