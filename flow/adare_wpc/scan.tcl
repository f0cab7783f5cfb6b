source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/adare_wpc/scan_chains.tcl

# The swap is done on the database, as in the lane. Chains are stitched by
# clock tree after the first global placement.
set roots [root_table $::env(SCAN_ROOTS)]
lassign [scan_swap_except [twin_table $::env(SCAN_TWINS)] scan_en $::env(SCAN_GATES) \
  $::env(SCAN_EXCLUDE) $roots] swapped kept gates
set report [open $::env(REPORT_DIR)/scan_swap.txt w]
foreach domain [lsort [dict keys $swapped]] {
  puts "scan: [dict get $swapped $domain] $domain flops swapped"
  puts $report "scan_flops $domain [dict get $swapped $domain]"
}
puts "scan: $kept flops kept off the chains, $gates clock gates on scan_en"
puts $report "kept_flops $kept"
puts $report "clock_gates $gates"
close $report

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
