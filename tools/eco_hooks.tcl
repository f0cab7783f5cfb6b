# route check after an ECO
# The router's checker returns nothing and writes one "violation type"
# entry for each marker into its report, so the markers are read there,
# one entry each. The wiring check counts opens and dead ends.
proc route_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text eq ""} {
    return {}
  }
  set markers {}
  foreach entry [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
    lappend markers [string trim [regsub -all {\s+} $entry " "]]
  }
  if {[llength $markers] == 0} {
    error "cannot read the router's check in $report"
  }
  return $markers
}

proc count_route_faults {report} {
  return [expr {[llength [route_markers $report]] + [check_wiring]}]
}

# Markers that stood before a route, such as those of the scratch route's
# held wires on the kept pins that it takes off their net, are not counted.
proc count_new_route_faults {report before {named ""}} {
  set added 0
  set nets {}
  foreach marker [route_markers $report] {
    if {[lsearch -exact $before $marker] < 0} {
      incr added
      lappend nets [regexp -all -inline {net:\S+} $marker]
    }
  }
  if {$named ne ""} {
    set file [open $named w]
    foreach line $nets {
      puts $file [string map {net: ""} [join $line " "]]
    }
    close $file
  }
  return [expr {$added + [check_wiring]}]
}
