source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

# OpenROAD's scan_replace fails on this kit, so the swap is done on the
# database. Chains are stitched after the first global placement.
lassign [scan_swap [twin_table $::env(SCAN_TWINS)] scan_en ICG*] flops gates
puts "scan: $flops flops swapped, $gates clock gates on scan_en"
set report [open $::env(REPORT_DIR)/scan_swap.txt w]
puts $report "scan_flops $flops"
puts $report "clock_gates $gates"
close $report

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
