# usage: the settings of flat_load.tcl, MODE=.. SDC=.. CORNER=.. CLOCKS=propagated|ideal RESULT=..
#        and those of the clock check (see the flat-timing rules), openroad -exit scripts/flat_timing.tcl
#
# The session writes its figures to RESULT, one "name value" a line, and
# fails only where it cannot measure.

source scripts/flat_load.tcl

# constraints
# The SDC places port budgets at the mean clock arrival once the tree is
# built. Its set_load lines come after the first reading of the parasitics,
# so they are read again.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics

set result [open $::env(RESULT) w]
proc figure {name value} {
  global result
  puts $result "$name $value"
  puts "$name $value"
}

# drivers without parasitics, for the record (unloaded outputs and tie
# cells among them)
with_output_to_variable annotation {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  figure unannotated_drivers $unannotated
}

# setup and hold
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    figure ${kind}_slack_ps none
    continue
  }
  set path [lindex $paths 0]
  figure ${kind}_slack_ps [format %.1f [get_property $path slack]]
  figure ${kind}_endpoint [get_full_name [get_property $path endpoint]]
  figure ${kind}_startpoint [get_full_name [get_property $path startpoint]]
}

# clock sinks by tree
# A sink is a register or macro clock pin. Clock gates are no sinks. In the
# functional modes each tree carries its own clock, and the sinks are found
# by the clock that reaches them. In the scan modes every tree carries
# scan_clk, so the sinks of each tree are taken from the compute mode's list. Spare
# flops, known by the name of their cell, are kept apart, since the limits
# hold the design's own registers.
set sinks [dict create]
set spare_sinks [dict create]
set trees [dict create eng_clk eng sys_clk sys ch_clk ch]
if {$::env(MODE) in {shift scan_capture}} {
  set file [open $::env(SINK_LIST)]
  set listed [dict create]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set listed [lindex $line 1] [lindex $line 0]
    }
  }
  close $file
}
set others 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match $::env(CLOCK_GATE_CELLS) $cell]} {
    continue
  }
  set tree ""
  if {$::env(MODE) in {shift scan_capture}} {
    if {[dict exists $listed $name]} {
      set tree [dict get $listed $name]
    }
  } else {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [dict exists $trees $clocks]} {
      set tree [dict get $trees $clocks]
    }
  }
  set excluded 0
  foreach pattern $::env(OFF_TREE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$tree eq "" || $excluded} {
    incr others
    continue
  }
  set spare 0
  foreach pattern $::env(SPARE_PATTERNS) {
    if {[string match $pattern [get_name [get_cells -of_objects $pin]]]} {
      set spare 1
    }
  }
  if {$spare} {
    dict lappend spare_sinks $tree $pin
  } else {
    dict lappend sinks $tree $pin
  }
}
if {[info exists ::env(SINK_LIST_OUT)]} {
  set file [open $::env(SINK_LIST_OUT) w]
  foreach found [list $sinks $spare_sinks] {
    dict for {tree pins} $found {
      foreach pin $pins {
        puts $file "$tree [get_full_name $pin]"
      }
    }
  }
  close $file
}
figure off_tree_sinks $others

# skew and insertion
# Both are taken from the late rising arrival at every sink, so that the
# derate scales every branch alike. Insertion counts from the reference pin
# of the tree in this mode: the port or the glitch-free mux's input, or in
# shift mode the test mux's scan_clk input.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
foreach tree {eng sys ch} {
  if {![dict exists $sinks $tree]} {
    figure ${tree}_sinks 0
    continue
  }
  set pins [dict get $sinks $tree]
  set reference [get_pins -quiet $::env([string toupper $tree]_REFERENCE_$::env(MODE))]
  if {$reference eq ""} {
    set reference [get_ports -quiet $::env([string toupper $tree]_REFERENCE_$::env(MODE))]
  }
  if {$reference eq ""} {
    error "no reference pin $::env([string toupper $tree]_REFERENCE_$::env(MODE)) for the $tree tree"
  }
  set start [arrival $reference]
  set times [lsort -real -index 0 [lmap pin $pins {list [arrival $pin] [get_full_name $pin]}]]
  figure ${tree}_sinks [llength $times]
  figure ${tree}_skew_ps [format %.1f [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
  figure ${tree}_insertion_ps [format %.1f [expr {[lindex $times end 0] - $start}]]
  figure ${tree}_earliest [lindex $times 0 1]
  figure ${tree}_latest [lindex $times end 1]

  # spare flops on the tree, and the skew that they would bring once used
  set spares {}
  if {[dict exists $spare_sinks $tree]} {
    set spares [lsort -real [lmap pin [dict get $spare_sinks $tree] {arrival $pin}]]
  }
  figure ${tree}_spare_sinks [llength $spares]
  if {[llength $spares] > 0} {
    figure ${tree}_spare_insertion_ps [format "%.1f to %.1f" [expr {[lindex $spares 0] - $start}] \
      [expr {[lindex $spares end] - $start}]]
    figure ${tree}_skew_with_spares_ps [format %.1f [expr {max([lindex $times end 0], [lindex $spares end]) -
      min([lindex $times 0 0], [lindex $spares 0])}]]
  } else {
    figure ${tree}_spare_insertion_ps none
    figure ${tree}_skew_with_spares_ps [format %.1f [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
  }
}

# capture input stage against the capture's eng_clk side
if {$::env(MODE) eq "capture"} {
  set inputs {}
  set accumulators {}
  proc matches_any {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  foreach pin [dict get $sinks ch] {
    if {[matches_any [get_full_name $pin] $::env(CAPTURE_INPUTS)]} {
      lappend inputs [arrival $pin]
    }
  }
  foreach pin [dict get $sinks eng] {
    if {[matches_any [get_full_name $pin] $::env(CAPTURE_ACCUMULATORS)]} {
      lappend accumulators [arrival $pin]
    }
  }
  if {[llength $inputs] == 0 || [llength $accumulators] == 0} {
    error "capture groups: [llength $inputs] input flops, [llength $accumulators] accumulator sinks"
  }
  if {[info exists ::env(CAPTURE_ARRIVALS_OUT)]} {
    set file [open $::env(CAPTURE_ARRIVALS_OUT) w]
    foreach tree {ch eng} patterns [list $::env(CAPTURE_INPUTS) $::env(CAPTURE_ACCUMULATORS)] {
      foreach pin [dict get $sinks $tree] {
        if {[matches_any [get_full_name $pin] $patterns]} {
          puts $file "$tree [format %.1f [arrival $pin]] [get_full_name $pin]"
        }
      }
    }
    close $file
  }
  set inputs [lsort -real $inputs]
  set accumulators [lsort -real $accumulators]
  set skew [expr {max([lindex $accumulators end] - [lindex $inputs 0], [lindex $inputs end] - [lindex $accumulators 0])}]
  figure capture_inputs [llength $inputs]
  figure capture_inputs_arrival_ps [format "%.1f to %.1f" [lindex $inputs 0] [lindex $inputs end]]
  figure capture_accumulators [llength $accumulators]
  figure capture_accumulators_arrival_ps [format "%.1f to %.1f" [lindex $accumulators 0] [lindex $accumulators end]]
  figure capture_skew_ps [format %.1f $skew]
}

close $result
