source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(SEED)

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

estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_tns

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
