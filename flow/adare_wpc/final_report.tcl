set mode $::env(MODES)
set corner $::env(CORNER)

# one corner a session
# Sign-off times each corner on its own, and the port budgets take the
# register nearest the mean clock arrival at every corner that is loaded.
# With both corners in one session the register port's reference at FF was
# a register clocked 4.7 ps after sign-off's (Flat timing 02).
define_corners $corner
foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(LIBS)}] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_DB)
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl

# constraints as sign-off reads them, with scan_en held in every mode
# The port budgets need the parasitics while the SDC is read, and its
# set_load lines come after that first reading, so the parasitics are read
# again.
read_spef -corner $corner $::env(SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [string map [list MODE $mode] $::env(SDC_PATTERN)]
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

set report $::env(REPORT_DIR)/timing_final_${mode}_$corner.txt
check_setup -verbose
if {$corner eq "fast"} {
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report
} else {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_worst_slack -min
write_summary $::env(REPORT_DIR)/summary_final_${mode}_$corner.txt
