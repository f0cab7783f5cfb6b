source flow/common/open.tcl
source flow/adare_wpc/clock_cells.tcl

# Arrival of the clock at every register and macro clock pin of one mode,
# at one corner, from the clock's source pin, by group. A lane's registers
# are its pin's arrival plus the lane's own insertion, which its timing view
# gives as its clock tree path. The groups are the trees of the plan's clock
# table: sys_clk and ch_clk at the top (the glitch-free mux's own
# registers, on the port buffers, apart), and eng_clk as the accumulator
# side, the lanes and the rest of the top.
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc parasitics {} {
  if {[info exists ::env(RC_RULES)]} {
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
  } else {
    estimate_parasitics -placement
  }
}
parasitics

proc sink_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {([$master isBlock] && $name in {clk rclk wclk eng_clk}) ||
          (![$master isBlock] && $name eq "CLK" && ![is_clock_gate $inst])} {
        lappend pins [list $inst $name]
      }
    }
  }
  return $pins
}

proc pin_arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list $early $late]
}

set groups [dict create]
set lane_master $::env(LANE_MACRO)
foreach item [sink_pins] {
  lassign $item inst pin_name
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [$inst getName]
  if {[$inst getMaster] eq [[ord::get_db] findMaster $lane_master]} {
    set group "$clock lanes"
  } elseif {[string match u_clock_ctrl.u_eng_mux.* $name]} {
    set group "$clock glitch-free mux"
  } elseif {$clock eq "ch_clk" && [string match u_capture.in_* $name]} {
    set group "$clock capture input"
  } elseif {$clock eq "eng_clk" && [matches_any $name $::env(CTS_ACC_SINKS)]} {
    set group "$clock accumulator side"
  } elseif {$clock eq "eng_clk"} {
    set group "$clock rest of the top"
  } else {
    set group "$clock tree"
  }
  lassign [pin_arrivals $pin] early late
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
    continue
  }
  dict lappend groups $group [list $early $late $pin]
}

# the lanes' own insertion, from the clock tree paths of their view at the
# slew that their clock pins see
proc tree_path {text kind slew} {
  set start [string first {pin("eng_clk")} $text]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0} {
    error "the lane view has no $kind clock tree path on eng_clk"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^;]*;\s*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
set file [open $::env(LANE_LIB)]
set lane_text [read $file]
close $file
set lane_slew [get_property [get_pins [[lindex [instances_of $lane_master] 0] getName]/eng_clk] slew_max_rise]
set lane_early [tree_path $lane_text min $lane_slew]
set lane_late [tree_path $lane_text max $lane_slew]

# nominal arrivals, without the derates
set derated_points {}
foreach pin $::env(CLOCK_POINTS) {
  lappend derated_points [pin_arrivals [get_pins $pin]]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
parasitics

set report [open $::env(CLOCK_REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
puts $report "nominal arrivals from the clock's source port in ps, then the earliest early and latest late with derates"
foreach pin $::env(CLOCK_POINTS) derated $derated_points {
  puts $report [format "point %-44s nominal %7.1f derated %7.1f %7.1f" $pin \
    [get_property [get_pins $pin] arrival_max_rise] {*}$derated]
}
puts $report [format "lane_insertion %.1f %.1f" $lane_early $lane_late]
foreach group [lsort [dict keys $groups]] {
  set nominal {}
  set early_values {}
  set late_values {}
  foreach item [dict get $groups $group] {
    lassign $item early late pin
    set value [get_property $pin arrival_max_rise]
    if {[string match "* lanes" $group]} {
      set early [expr {$early + $lane_early}]
      set late [expr {$late + $lane_late}]
      set value [expr {$value + ($lane_early + $lane_late) / 2}]
    }
    lappend nominal $value
    lappend early_values $early
    lappend late_values $late
  }
  set count [llength $nominal]
  puts $report [format "group %-28s sinks %5d nominal %6.1f %6.1f mean %6.1f derated %6.1f %6.1f" \
    "\"$group\"" $count [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal] \
    [expr {[tcl::mathop::+ {*}$nominal] / $count}] [tcl::mathfunc::min {*}$early_values] \
    [tcl::mathfunc::max {*}$late_values]]
}
close $report
