source flow/common/open.tcl
source flow/common/checks.tcl

estimate_parasitics -placement
repair_design
report_net -connections scan_en > $::env(REPORT_DIR)/scan_en_net.txt

estimate_parasitics -placement
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
