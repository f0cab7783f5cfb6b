# usage: LIBS=.. INPUT_DB=.. SDC=.. SPEF=.. STAGES=.. with the router,
#        -exit scripts/stage_delays.tcl
#
# STAGES gets one line a load of every net at the corner of LIBS: the
# driving cell's worst arc and the wire delay to the load, in ps. The
# constraints give the clocks, the port drivers and the case analysis. The
# delays are read from the timing graph, so that every net is covered and
# not only those on reported paths.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The delays are computed when slack is first asked for.
report_worst_slack -max

proc iterate {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc worst_delay {edge} {
  set worst 0.0
  foreach arc [$edge timing_arcs] {
    foreach delay [$edge arc_delays $arc] {
      set worst [expr {max($worst, $delay)}]
    }
  }
  return [expr {$worst * 1e12}]
}

set out [open $::env(STAGES) w]
puts $out "net\tdriver\tsink\tcell_ps\twire_ps"
set lines 0
foreach net [get_nets *] {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::get_port_pin $port]
    }
  }
  foreach driver $drivers {
    set vertex [lindex [$driver vertices] end]
    set cell 0.0
    foreach edge [iterate [$vertex in_edge_iterator]] {
      if {[$edge role] ne "wire"} {
        set cell [expr {max($cell, [worst_delay $edge])}]
      }
    }
    foreach edge [iterate [$vertex out_edge_iterator]] {
      if {[$edge role] ne "wire"} {
        continue
      }
      puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $net] [get_full_name $driver] \
        [get_full_name [$edge to_pin]] $cell [worst_delay $edge]]
      incr lines
    }
  }
}
close $out
if {$lines == 0} {
  error "no stage delays found"
}
puts "stage delays: $lines loads written to $::env(STAGES)"
