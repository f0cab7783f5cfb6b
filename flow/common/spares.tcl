# spare cells
# Groups of spare gates and flops, for fixes in metal alone. Every input is
# tied low through the group's own tie cell and every output is left open.
# Flops hang on an ungated clock net of the domain whose registers are
# nearest, so that the clock tree takes them as sinks.

# The region of a point: one name for a level without lanes, else its side
# of the lanes or the spine between their rows.
proc spare_region {x y lanes} {
  if {[llength $lanes] == 0} {
    return $::env(SPARE_REGION)
  }
  lassign [dict get $lanes box] x0 y0 x1 y1
  if {$x < $x0} {
    return west
  } elseif {$x > $x1} {
    return east
  } elseif {$y > $y1} {
    return north
  } elseif {$y < $y0} {
    return south
  }
  return spine
}

proc lane_box {} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(SPARE_LANE_MACRO)} {
      continue
    }
    set bbox [$inst getBBox]
    set corners [list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]] \
      [ord::dbu_to_microns [$bbox xMax]] [ord::dbu_to_microns [$bbox yMax]]]
    if {$box eq ""} {
      set box $corners
    } else {
      lassign $box a b c d
      lassign $corners e f g h
      set box [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
  }
  if {$box eq ""} {
    return {}
  }
  return [dict create box $box]
}

# The ungated sinks of each clock root, as {clock {x y ...}}.
proc root_sinks {roots} {
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach pair $roots {
    lassign [split $pair :] clock source
    set term [$block findBTerm $source]
    if {$term ne "NULL"} {
      set net [$term getNet]
    } else {
      set inst [$block findInst $source]
      if {$inst eq "NULL"} {
        error "spares: clock root $source is neither a port nor an instance"
      }
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      error "spares: clock root $source drives no net"
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend points [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    }
    dict set sinks $clock [list $net $points]
  }
  return $sinks
}

# The clocks with enough sinks within reach of a point, nearest first. A
# lone sink, such as a port flop at an edge, would draw a branch of the
# tree out to the group.
proc near_clocks {x y sinks reach least} {
  set found {}
  dict for {clock entry} $sinks {
    set best 1e9
    set count 0
    foreach {sx sy} [lindex $entry 1] {
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      set best [expr {min($best, $distance)}]
      if {$distance <= $reach} {
        incr count
      }
    }
    if {$count >= $least} {
      lappend found [list $clock $best]
    }
  }
  return [lmap item [lsort -real -index 1 $found] {lindex $item 0}]
}

# Cells in a placement region's box must belong to its group, or
# legalization moves them out.
proc join_region {inst x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [ord::dbu_to_microns [$box xMin]] && $x <= [ord::dbu_to_microns [$box xMax]] &&
          $y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} {
          error "spares: region [$region getName] has no group of its name"
        }
        $group addInst $inst
        return
      }
    }
  }
}

# Cells of a group start side by side in short rows about its centre, and
# detailed placement legalizes them.
proc add_spare {name master_name x y} {
  set offset [expr {$::spare_slot % 4}]
  set line [expr {$::spare_slot / 4}]
  incr ::spare_slot
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x + ($offset - 1.5) * 0.8, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y + ($line - 1.5) * 0.27, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]] - 0.3)}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  join_region $inst $x $y
  return $inst
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      continue
    }
    $iterm connect $net
  }
}

proc add_spares {} {
  set block [ord::get_db_block]
  set lanes [lane_box]

  # logic cells by region
  set cells_file $::env(REPORT_DIR)/spare_cells.txt
  set groups_file $::env(REPORT_DIR)/spare_groups.txt
  set out [open $cells_file w]
  set names [open $::env(REPORT_DIR)/spare_covered.txt w]
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $out "$x $y [spare_region $x $y $lanes]"
    puts $names [$inst getName]
    incr logic
  }
  close $out
  close $names
  exec $::env(PYTHON) scripts/spare_groups.py $cells_file $::env(SPARE_RADIUS) $groups_file \
    {*}$::env(SPARE_LAYOUT) >@ stdout

  # kinds in every group, and one of the rotating kinds in turn
  set sinks [root_sinks $::env(SPARE_CLOCKS)]
  set counts [dict create]
  set turn 0
  set report [open $::env(REPORT_DIR)/spares.txt w]
  set handle [open $groups_file]
  while {[gets $handle line] >= 0} {
    lassign $line group x y region
    set kinds $::env(SPARE_KINDS)
    if {[llength $::env(SPARE_ROTATION)] > 0} {
      lappend kinds [lindex $::env(SPARE_ROTATION) [expr {$turn % [llength $::env(SPARE_ROTATION)]}]]
      incr turn
    }
    set ::spare_slot 0
    set tie_net [odb::dbNet_create $block spare_${group}_lo]
    set tie [add_spare spare_${group}_tielo $::env(SPARE_TIE) $x $y]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set fixed [list $tie]
    foreach kind $kinds {
      lassign [split $kind :] kind_name master count
      for {set index 0} {$index < $count} {incr index} {
        set inst [add_spare spare_${group}_${kind_name}_$index $master $x $y]
        tie_inputs $inst $tie_net
        lappend fixed $inst
        dict incr counts $kind_name
        puts $report "[$inst getName] $kind_name $master $region $x $y"
      }
    }

    # flops on the clocks near the group
    set clocks [lrange [near_clocks $x $y $sinks $::env(SPARE_CLOCK_REACH) $::env(SPARE_CLOCK_SINKS)] 0 [expr {$::env(SPARE_FLOPS) - 1}]]
    set index 0
    while {[llength $clocks] > 0 && $index < $::env(SPARE_FLOPS)} {
      set clock [lindex $clocks [expr {$index % [llength $clocks]}]]
      set inst [add_spare spare_${group}_dff_$index $::env(SPARE_FLOP) $x $y]
      tie_inputs $inst $tie_net
      [$inst findITerm CLK] connect [lindex [dict get $sinks $clock] 0]
      dict incr counts dff
      puts $report "[$inst getName] dff $::env(SPARE_FLOP) $region $x $y $clock"
      incr index
    }
    set_dont_touch [get_cells [lmap inst $fixed {$inst getName}]]
    set_dont_touch [get_nets [$tie_net getName]]
  }
  close $handle
  close $report
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts "spares: $total spare cells beside $logic placed cells ($counts)"
}
