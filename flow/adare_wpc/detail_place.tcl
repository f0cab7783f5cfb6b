source flow/common/open.tcl
source flow/common/checks.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_tns

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
