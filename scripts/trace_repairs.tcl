set part $::env(TRACE_PART)
set out_dir $::env(TRACE_OUT)
file mkdir $out_dir

# Buffers and inverters of these kinds pass a chain through; every other
# cell ends it.
set buffer_kinds {rebuffer split hold load_slew max_length max_cap input output}

proc write_rows {path rows} {
  set file [open $path w]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}

proc read_rows {path} {
  if {![file exists $path]} {
    error "missing trace file $path"
  }
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $file
  return $rows
}

# instance names of one stage database
if {$part eq "names"} {
  read_db $::env(INPUT_DB)
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName]]
  }
  write_rows $out_dir/names_$::env(TRACE_STAGE).tsv $rows
  puts "trace: [llength $rows] instances in $::env(TRACE_STAGE)"
  exit
}

# The before part needs only the chains that the stage repaired; a stage
# that added none is not opened at all.
if {$part eq "before"} {
  set stage $::env(TRACE_STAGE)
  set wanted {}
  foreach row [lrange [read_rows $out_dir/chains.tsv] 1 end] {
    lassign $row chain driver setup_stages hold_stages
    set checks {}
    if {$stage in [split $setup_stages ,]} {
      lappend checks max
    }
    if {$stage in [split $hold_stages ,]} {
      lappend checks min
    }
    if {[llength $checks] > 0} {
      lappend wanted [list $chain $driver $checks]
    }
  }
  if {[llength $wanted] == 0} {
    write_rows $out_dir/before_$stage.tsv [list {chain check slack note}]
    puts "trace: $stage repaired no chain"
    exit
  }
}

# timing session as the stage opened it
if {[info exists ::env(TRACE_TREE_BUILT)] && $::env(TRACE_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(TRACE_OPEN)
set block [ord::get_db_block]

switch $::env(TRACE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    extract_routes $::env(RC_RULES)
  }
  default {
    error "unknown parasitics $::env(TRACE_PARASITICS)"
  }
}

# Setup is read at the slow scenes and hold at the fast ones. A session
# with one corner has only the slow libraries.
set slow_scenes {}
set fast_scenes {}
foreach scene [sta::scenes] {
  if {[string match *fast [$scene name]]} {
    lappend fast_scenes [$scene name]
  } else {
    lappend slow_scenes [$scene name]
  }
}
puts "trace: setup at $slow_scenes, hold at $fast_scenes"

# The database escapes brackets in names, the timer does not.
proc find_pin {name} {
  set name [string map {\\ ""} $name]
  if {[string first / $name] < 0} {
    return [get_ports -quiet [string map {\[ \\\[ \] \\\]} $name]]
  }
  return [get_pins -quiet [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]]
}

proc pin_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

# worst path through a pin over a set of scenes: slack, start, end and
# clocks, read at once, since the next search frees the path ends
proc worst_path {pin check scenes} {
  set best {}
  foreach end [find_timing_paths -through $pin -path_delay $check -scenes $scenes -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set clocks {}
      foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $end $property]
        lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
      }
      set best [list $slack [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]] \
        {*}$clocks]
    }
  }
  return $best
}

proc slack_text {value} {
  return [format %.1f $value]
}

if {$part eq "before"} {
  set rows [list {chain check slack note}]
  set missing 0
  foreach item $wanted {
    lassign $item chain driver checks
    set pin [find_pin $driver]
    foreach check $checks {
      set scenes [expr {$check eq "max" ? $slow_scenes : $fast_scenes}]
      if {$pin eq ""} {
        lappend rows [list $chain $check - "driver not in input database"]
        incr missing
        continue
      }
      set worst [worst_path $pin $check $scenes]
      if {$worst eq ""} {
        lappend rows [list $chain $check - unconstrained]
      } else {
        lappend rows [list $chain $check [slack_text [lindex $worst 0]] -]
      }
    }
  }
  write_rows $out_dir/before_$stage.tsv $rows
  puts "trace: $stage, [llength $wanted] chains, $missing drivers missing from the input database"
  exit
}

if {$part ne "final"} {
  error "unknown part $part"
}

# stage of each instance: the first database that holds its name
set stages $::env(TRACE_STAGES)
set first_stage [dict create]
foreach stage $stages {
  foreach row [read_rows $out_dir/names_$stage.tsv] {
    set name [lindex $row 0]
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
}
set base_stage [lindex $stages 0]

proc kind_of {name master} {
  if {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix]} {
    return $prefix
  }
  if {[string match TIE* $master]} {
    return tie
  }
  return [regsub {_?[0-9]+$} $name ""]
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# repair cells: instances added after the base stage that are neither
# physical cells, nor part of a clock tree, nor spare cells and their ties
set repairs [dict create]
set clock_cells 0
set spare_cells 0
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict get $first_stage $name] eq $base_stage || [$master getType] in $physical} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spare_cells
    continue
  }
  set outputs [signal_terms $inst OUTPUT]
  set on_clock 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  set kind [kind_of $name [$master getName]]
  set passes [expr {$kind in $buffer_kinds && [llength [signal_terms $inst INPUT]] == 1 && [llength $outputs] == 1}]
  dict set repairs $name [list $inst $kind $passes]
}
puts "trace: [dict size $repairs] repair cells, $clock_cells clock tree cells and $spare_cells spare cells left out"

proc passes {inst} {
  global repairs
  set name [$inst getName]
  return [expr {[dict exists $repairs $name] && [lindex [dict get $repairs $name] 2]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc term_name {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# original sinks of a net and the nets of its repair tree, through cells
# that pass the chain
set sink_memo [dict create]
proc fanout_of {net} {
  global sink_memo
  set key [$net getName]
  if {[dict exists $sink_memo $key]} {
    return [dict get $sink_memo $key]
  }
  dict set sink_memo $key [list {} {}]
  set sinks {}
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set next [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      if {$next ne "NULL"} {
        lassign [fanout_of $next] more_sinks more_nets
        lappend sinks {*}$more_sinks
        lappend nets {*}$more_nets
      }
    } else {
      lappend sinks [term_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [$bterm getName]
    }
  }
  set result [list [lsort -unique $sinks] $nets]
  dict set sink_memo $key $result
  return $result
}

# original driver of a repair cell, back through cells that pass the chain:
# the output that drives the chain's net, or a cell's connected output
proc chain_driver {inst} {
  set driver ""
  while {[passes $inst]} {
    set net [[lindex [signal_terms $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    set inst [$driver getInst]
  }
  if {$driver ne ""} {
    return $driver
  }
  foreach term [signal_terms $inst OUTPUT] {
    if {[$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}

# cells and their chains
set cell_rows [list {cell master area hold_master kind stage passes chain sinks}]
set repair_chains [dict create]
dict for {name item} $repairs {
  lassign $item inst kind passes
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set driver [chain_driver $inst]
  set chain [expr {$driver eq "NULL" ? "-" : [term_name $driver]}]
  set own_net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
  set sinks [expr {$own_net eq "NULL" ? {} : [lindex [fanout_of $own_net] 0]}]
  set stage [dict get $first_stage $name]
  lappend cell_rows [list $name [$master getName] [format %.4f $area] \
    [expr {[string match HB* [$master getName]] ? 1 : 0}] $kind $stage $passes $chain [join $sinks " "]]
  if {$chain eq "-"} {
    continue
  }
  if {![dict exists $repair_chains $chain]} {
    dict set repair_chains $chain [dict create driver $driver setup {} hold {}]
  }
  set side [expr {$kind eq "hold" ? "hold" : "setup"}]
  dict with repair_chains $chain {
    lappend $side $stage
  }
}
write_rows $out_dir/cells.tsv $cell_rows

# nets of each chain, with the pins' half perimeter for nets without wires
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set net_rows [list {chain net routed hpwl}]
set chain_rows [list {chain driver setup_stages hold_stages sinks}]
set routed_nets {}
dict for {chain item} $repair_chains {
  set driver [dict get $item driver]
  set net [$driver getNet]
  lassign [fanout_of $net] sinks nets
  foreach tree_net $nets {
    set routed [expr {[$tree_net getWire] ne "NULL"}]
    if {$routed} {
      lappend routed_nets [$tree_net getName]
    }
    lappend net_rows [list $chain [$tree_net getName] $routed [format %.3f [net_hpwl $tree_net]]]
  }
  lappend chain_rows [list $chain $chain [join [lsort -unique [dict get $item setup]] ,] \
    [join [lsort -unique [dict get $item hold]] ,] [join $sinks " "]]
}
write_rows $out_dir/chain_nets.tsv $net_rows
write_rows $out_dir/chains.tsv $chain_rows
set routed_nets [lmap name [lsort -unique $routed_nets] {string map {\[ \\\[ \] \\\]} $name}]
report_wire_length -net [get_nets $routed_nets] -detailed_route -verbose -file $out_dir/wire_length.csv

# slack after routing through each chain's driver
set rows [list {chain setup_slack setup_start setup_end hold_slack hold_start hold_end}]
dict for {chain item} $repair_chains {
  set pin [find_pin $chain]
  set row [list $chain]
  foreach check {max min} scenes [list $slow_scenes $fast_scenes] {
    set worst [expr {$pin eq "" ? "" : [worst_path $pin $check $scenes]}]
    if {$worst eq ""} {
      lappend row - - -
    } else {
      lappend row [slack_text [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]
    }
  }
  lappend rows $row
}
write_rows $out_dir/after.tsv $rows

# clock branch of a register: back up its clock net to the first cell whose
# name matches one of the level's branch patterns
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects [get_cells [string map {\[ \\\[ \] \\\]} $inst]]] {
    if {[get_property $pin is_register_clock]} {
      return [lindex [split [get_full_name $pin] /] end]
    }
  }
  return ""
}

proc clock_branch {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return port
  }
  set pin [clock_pin_of $inst_name]
  if {$pin eq ""} {
    return none
  }
  set iterm [$inst findITerm $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return open
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set name [$cell getName]
    foreach pattern $::env(CLOCK_BRANCHES) {
      if {[string match $pattern $name]} {
        return [regsub {_[ab]$} $name ""]
      }
    }
    set inputs [signal_terms $cell INPUT]
    set iterm [lindex $inputs 0]
    foreach candidate $inputs {
      if {[[$candidate getMTerm] getName] in {CLK A}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      return open
    }
  }
  return deep
}

# clock arrival at the launch and capture pins of the worst hold path
# through a pin, read from the timer's report, which also names the scene.
# A path from a port starts at the port's arrival.
proc clock_arrivals {pin scenes start_inst end_inst} {
  global out_dir
  set report $out_dir/path.txt
  report_checks -through $pin -path_delay min -scenes $scenes -format full_clock_expanded -digits 2 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set scene -
  set launch -
  set capture -
  set data_done 0
  foreach line $lines {
    regexp {^Corner: (\S+)} $line -> scene
    if {[string match "*data arrival time*" $line]} {
      set data_done 1
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]?\s*(\S+) \(in\)} $line -> time port]} {
      set inst $port
    } elseif {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]?\s*(\S+)/(\S+) \(} $line -> time inst term]} {
      continue
    }
    if {!$data_done && $launch eq "-" && $inst eq $start_inst} {
      set launch $time
    }
    if {$data_done && $inst eq $end_inst} {
      set capture $time
    }
  }
  return [list $scene $launch $capture]
}

# hold cells: the worst hold path through each pin that a hold cell feeds
set hold_sinks [dict create]
foreach row [lrange $cell_rows 1 end] {
  if {[lindex $row 4] eq "hold"} {
    foreach sink [split [lindex $row 8] " "] {
      dict set hold_sinks $sink 1
    }
  }
}
set rows [list {sink hold_slack scene start end start_clock end_clock start_branch end_branch launch_arrival \
  capture_arrival}]
foreach sink [dict keys $hold_sinks] {
  set pin [find_pin $sink]
  set worst [expr {$pin eq "" ? "" : [worst_path $pin min $fast_scenes]}]
  if {$worst eq ""} {
    lappend rows [list $sink - - - - - - - - - -]
    continue
  }
  lassign $worst slack start end start_clock end_clock
  set start_inst [lindex [split $start /] 0]
  set end_inst [lindex [split $end /] 0]
  lassign [clock_arrivals $pin $fast_scenes $start_inst $end_inst] scene launch capture
  lappend rows [list $sink [slack_text $slack] $scene $start $end $start_clock $end_clock \
    [clock_branch $start_inst] [clock_branch $end_inst] $launch $capture]
}
file delete $out_dir/path.txt
write_rows $out_dir/hold_sinks.tsv $rows
puts "trace: [dict size $repair_chains] chains, [dict size $hold_sinks] pins fed by hold cells"
