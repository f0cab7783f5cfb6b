set ::clock_tree_built 1
source flow/adare_wpc/open_scenes.tcl
source flow/common/reports.tcl

read_routed_parasitics $::env(SPEF)
set mode $::env(MODES)
set report $::env(REPORT_DIR)/timing_final_$mode.txt

check_setup -verbose
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_worst_slack -min
write_summary $::env(REPORT_DIR)/summary_final_$mode.txt
