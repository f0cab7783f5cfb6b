# Worst setup and hold slack and total negative slack at each corner, and
# the cell area without taps and fill, one figure a line.
proc write_summary {path} {
  set summary [open $path w]
  puts $summary [format "period_ps %.1f" [get_property [lindex [all_clocks] 0] period]]
  foreach name [lmap scene [sta::scenes] {$scene name}] {
    puts $summary [format "setup_wns_ps_%s %.1f" $name [sta::worst_slack -max -scene $name]]
    puts $summary [format "setup_tns_ps_%s %.1f" $name [sta::total_negative_slack -max -scene $name]]
    puts $summary [format "hold_wns_ps_%s %.1f" $name [sta::worst_slack -min -scene $name]]
    puts $summary [format "hold_tns_ps_%s %.1f" $name [sta::total_negative_slack -min -scene $name]]
  }
  puts $summary [format "cell_area_um2 %.1f" [cell_area]]
  close $summary
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Mean latency from the clock pin to the registers at each corner, as the
# port budgets count it, then the earliest and latest arrival and the skew.
proc write_clock_report {path clock} {
  set report [open $path w]
  foreach name [lmap scene [sta::scenes] {$scene name}] {
    puts $report [format "mean_latency_ps_%s %.1f" $name [mean_clock_arrival $clock $name]]
  }
  foreach name [lmap scene [sta::scenes] {$scene name}] {
    puts $report "\ncorner $name"
    with_output_to_variable text {report_clock_latency -clock $clock -scene $name -digits 1}
    puts $report $text
    with_output_to_variable text {report_clock_skew -clock $clock -scene $name -digits 1}
    puts $report $text
  }
  close $report
}
