source flow/common/open.tcl

estimate_parasitics -placement
set mode $::env(MODE)
set report $::env(REPORT_DIR)/timing_$mode.txt

check_setup -verbose
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# worst slack by the clock of the endpoint
proc group_slack {group delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $group]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set summary [open $::env(REPORT_DIR)/summary_$mode.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts $summary [format "clock %s period_ps %.1f setup_wns_ps %s hold_wns_ps %s" $name \
    [get_property $clock period] [group_slack $name max] [group_slack $name min]]
}
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
report_worst_slack -max
report_worst_slack -min
