foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than it is. The mode's SDC and
# the files it sources are copied with their set_driving_cell lines left
# out, and the copy must still differ from the original.
set view_dir [file dirname $::env(VIEW_LIB)]
proc copy_without_drivers {path target_dir} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    if {[regexp {^(\s*source\s+)(constraints/\S+\.sdc)\s*$} $line -> prefix sourced]} {
      lassign [copy_without_drivers $sourced $target_dir] sourced_copy sourced_dropped
      incr dropped $sourced_dropped
      set line "$prefix$sourced_copy"
    }
    lappend kept $line
  }
  set copy [file join $target_dir [file tail $path]]
  set file [open $copy w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return [list $copy $dropped]
}
file mkdir $view_dir/sdc
lassign [copy_without_drivers $::env(SDC) $view_dir/sdc] view_sdc dropped
if {$dropped == 0} {
  error "no set_driving_cell line found in $::env(SDC) or the files it sources"
}
puts "views: $dropped set_driving_cell lines left out of $view_sdc"
read_sdc $view_sdc
source $::env(RC_SETTINGS)

estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name adare_lane_$::env(CORNER) -cell_name adare_lane $::env(VIEW_LIB)

# abstract, written once with the slow view
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
