set ::clock_tree_built 1
source $::env(OPEN_SCRIPT)

# The timer takes the extracted wires through a SPEF file, which needs no
# option of one extractor's own.
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef [file rootname $::env(ENDPOINT_REPORT)].spef
write_spef $spef
read_spef $spef

# worst setup and hold slack at each changed endpoint, in every scene
set file [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file
set report [open $::env(ENDPOINT_REPORT) w]
foreach endpoint $endpoints {
  if {[string first / $endpoint] >= 0} {
    set point [get_pins $endpoint]
  } else {
    set point [get_ports $endpoint]
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    set mode [expr {[string match *_* $name] ? [lindex [split $name _] 0] : [lindex $::env(MODES) 0]}]
    set_mode $mode
    set slacks {}
    foreach kind {max min} {
      set paths [find_timing_paths -to $point -path_delay $kind -scene $name]
      lappend slacks [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
    }
    puts $report "$endpoint $name [join $slacks { }]"
  }
}
close $report
file delete $spef
