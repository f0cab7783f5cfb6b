source flow/common/open.tcl
source flow/adare_wpc/clock_cells.tcl

# Arrival of the clock at every register and macro clock pin of one mode, at
# one corner, measured as the own clock check measures it on the flat
# layout: the late rising arrival with the constraints' derates, counted
# from the tree's source port. A lane's registers stand at its pin's
# arrival plus the lane's own insertion, which its timing view gives as its
# clock tree paths, so the lanes are read as a range from the view's early
# path to its late one. The groups are the plan's segments and targets.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the lane's own insertion at the slew that its clock pin sees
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

# sinks by group
# The glitch-free mux's own flops run on the port clocks and belong to no
# tree; clock gates are no sinks.
set groups [dict create]
set lane_master [[ord::get_db] findMaster $::env(LANE_MACRO)]
set lane_tree {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[is_clock_gate $inst] || [matches_any $name $::env(OFF_TREE)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {!(([$master isBlock] && $pin_name in {clk rclk wclk eng_clk}) || (![$master isBlock] && $pin_name eq "CLK"))} {
      continue
    }
    set pin [get_pins -quiet "$name/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [late $pin]
    if {$arrival eq "" || $arrival eq "-INF"} {
      continue
    }
    if {$master eq $lane_master} {
      set slew [get_property $pin slew_max_rise]
      set early [expr {$arrival + [tree_path $lane_text min $slew]}]
      set latest [expr {$arrival + [tree_path $lane_text max $slew]}]
      dict lappend groups "$clocks lane pins" [list $arrival $name]
      dict lappend groups "$clocks lane registers" [list $early "$name earliest"] [list $latest "$name latest"]
      continue
    }
    if {$clocks eq "ch_clk" && [matches_any $name $::env(CAPTURE_INPUTS)]} {
      set group "ch_clk capture input"
    } elseif {$clocks eq "eng_clk" && [matches_any $name $::env(CAPTURE_ACCUMULATORS)]} {
      set group "eng_clk capture accumulators"
    } elseif {$clocks eq "eng_clk" && [matches_any $name $::env(CTS_ACC_SINKS)]} {
      set group "eng_clk other accumulator side"
    } elseif {$clocks eq "eng_clk"} {
      set group "eng_clk rest of the top"
    } else {
      set group "$clocks tree"
    }
    dict lappend groups $group [list $arrival $name]
  }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
puts $report "late rising arrival in ps from the clock's source port, with the constraints' derates"

# segment ends
foreach pattern $::env(CLOCK_POINTS) {
  foreach pin [get_pins -quiet $pattern] {
    set arrival [late $pin]
    if {$arrival ne "" && $arrival ne "-INF"} {
      puts $report [format "point %-44s %7.1f" [get_full_name $pin] $arrival]
    }
  }
}

# every sink with its place, for a look at a tree's spread
if {[info exists ::env(SINK_DUMP)]} {
  set dump [open $::env(SINK_DUMP) w]
  foreach group [lsort [dict keys $groups]] {
    foreach item [lsort -real -index 0 [dict get $groups $group]] {
      lassign $item arrival name
      set inst [[ord::get_db_block] findInst [lindex $name 0]]
      lassign [$inst getLocation] x y
      puts $dump [format "%-34s %7.1f %8.2f %8.2f %s" "\"$group\"" $arrival [um $x] [um $y] $name]
    }
  }
  close $dump
}

set extremes [dict create]
foreach group [lsort [dict keys $groups]] {
  set items [lsort -real -index 0 [dict get $groups $group]]
  dict set extremes $group [list [lindex $items 0 0] [lindex $items end 0]]
  puts $report [format "group %-34s sinks %5d %7.1f %7.1f  latest %s" "\"$group\"" [llength $items] \
    [lindex $items 0 0] [lindex $items end 0] [lindex $items end 1]]
}

# targets
proc range_of {extremes names} {
  set low ""
  set high ""
  foreach name $names {
    if {![dict exists $extremes $name]} {
      continue
    }
    lassign [dict get $extremes $name] first last
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  return [list $low $high]
}
set reference [get_pins $::env(ENG_REFERENCE_$::env(MODE))]
foreach tree {eng_clk sys_clk ch_clk} {
  set names [lsearch -all -inline [dict keys $extremes] "$tree *"]
  set names [lsearch -all -inline -not $names "* lane pins"]
  lassign [range_of $extremes $names] low high
  if {$low eq ""} {
    continue
  }
  set start [expr {$tree eq "eng_clk" ? [late $reference] : 0.0}]
  puts $report [format "target %s skew %.1f insertion %.1f" $tree [expr {$high - $low}] [expr {$high - $start}]]
}
if {$::env(MODE) eq "capture"} {
  lassign [range_of $extremes {"ch_clk capture input"}] input_low input_high
  lassign [range_of $extremes {"eng_clk capture accumulators"}] acc_low acc_high
  puts $report [format "target capture skew %.1f" [expr {max($acc_high - $input_low, $input_high - $acc_low)}]]
}
close $report
