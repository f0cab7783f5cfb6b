# route check after an ECO
# The router's checker returns nothing and writes one "violation type"
# entry for each marker into its report, so the markers are counted there.
# The wiring check counts opens and dead ends.
proc count_route_faults {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  set markers [regexp -all -line {^violation type} $text]
  if {$markers == 0 && $text ne ""} {
    set markers [llength [split $text \n]]
  }
  return [expr {$markers + [check_wiring]}]
}
