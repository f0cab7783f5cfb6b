source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

# The placer weights nets by timing but keeps no buffers of its own, which
# it would size against placement wires. Repair after placement buffers
# what is still needed.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(SEED)

# scan chains by location
set twins [twin_table $::env(SCAN_TWINS)]
set lengths [scan_stitch [dict values $twins] $::env(SCAN_CHAINS) $::env(SCAN_STRIP_WIDTH) \
  {scan_in[%d]} {scan_out[%d]} $::env(SCAN_OUT_BUFFER)]
puts "scan: chains of $lengths flops"
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set chain 0
foreach length $lengths {
  puts $report "chain $chain $length"
  incr chain
}
close $report

# scan outputs held low outside scan test
# Each chain reaches its output buffer through an AND gate with test_mode,
# so that scan_out stays 0 in mission mode, as the RTL ties it, and shows
# the chain only in scan test. The buffer stays, since buffer_ports leaves
# out an output that the constraints hold constant.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set test_mode [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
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

estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_tns

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
