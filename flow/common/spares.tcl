# spare cells
# Groups of spare gates and flops, for fixes in metal alone, added once the
# clock tree is built so that neither the design's placement nor its tree
# changes. Every input is tied low through the group's own tie cell and
# every output is left open. Flops hang on the nearest ungated leaf of the
# clock whose registers lie near the group.

source flow/common/regions.tcl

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

# The clock that reaches a net through buffers, inverters and clock gates
# from one of the roots, or "".
proc net_clock {net roots} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $roots [$bterm getName]]} {
        return [dict get $roots [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $roots [$driver getName]]} {
      return [dict get $roots [$driver getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The leaves of the built trees: ungated nets driven by a buffer or an
# inverter that clock registers, as {net clock x y} for each register.
proc clock_leaves {roots} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]
        || [behind_clock_gate $net]} {
      continue
    }
    set clock [net_clock $net $roots]
    if {$clock eq ""} {
      continue
    }
    foreach inst $sinks {
      lassign [$inst getLocation] x y
      lappend leaves [list $net $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return $leaves
}

# The clocks with enough registers on their leaves within reach of a point,
# nearest first, each with its nearest leaf. A lone register, such as a
# port flop at an edge, would draw a wire of the tree out to the group.
proc near_clocks {x y leaves reach least} {
  set best [dict create]
  set counts [dict create]
  foreach leaf $leaves {
    lassign $leaf net clock sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance <= $reach} {
      dict incr counts $clock
    }
    if {![dict exists $best $clock] || $distance < [lindex [dict get $best $clock] 1]} {
      dict set best $clock [list $net $distance]
    }
  }
  set found {}
  dict for {clock entry} $best {
    if {[dict exists $counts $clock] && [dict get $counts $clock] >= $least} {
      lappend found [list $clock {*}$entry]
    }
  }
  return [lmap item [lsort -real -index 2 $found] {lrange $item 0 1}]
}

# the box of the placement region that holds a point, or ""
proc region_box_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      lassign $bounds x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $bounds
      }
    }
  }
  return ""
}

# Cells of a group start side by side in short rows about its centre, and
# detailed placement legalizes them.
proc add_spare {name master_name x y} {
  set offset [expr {$::spare_slot % 4}]
  set line [expr {$::spare_slot / 4}]
  incr ::spare_slot
  set core [[ord::get_db_block] getCoreArea]
  set centre [list $x $y]
  set x [expr {min(max($x + ($offset - 1.5) * 0.8, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y + ($line - 1.5) * 0.27, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]] - 0.3)}]
  # A group whose centre lies in a placement region keeps every cell in it.
  # Cells left just outside a region's edge, in a block's halo, were
  # legalized up to 90 um away on the derivative.
  if {[info exists ::env(SPARE_GROUP_REGION)] && $::env(SPARE_GROUP_REGION)} {
    set box [region_box_at {*}$centre]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set x [expr {min(max($x, $x0), $x1 - 1.0)}]
      set y [expr {min(max($y, $y0), $y1 - 0.3)}]
    }
  }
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

# Centres of k clusters of points, by a few rounds of k-means from slices
# of the points sorted by x.
proc focus_centres {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set slice [lrange $sorted [expr {$k * [llength $sorted] / $count}] [expr {($k + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [point_mean $slice]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point px py
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      if {[llength [lindex $members $k]] > 0} {
        lset centres $k [point_mean [lindex $members $k]]
      }
    }
  }
  return $centres
}

proc point_mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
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
  # Blocks hold no group, nor does a margin round each macro, which its
  # halo and the narrow gaps beside it take. The lanes take none, since the
  # edge strips beside them are narrower than the margin.
  set blocks_file $::env(REPORT_DIR)/spare_blocks.txt
  set out [open $blocks_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set margin [expr {[[$inst getMaster] getName] eq $::env(SPARE_LANE_MACRO) ? 0 : $::env(SPARE_BLOCK_MARGIN)}]
      set box [$inst getBBox]
      puts $out [format "%.3f %.3f %.3f %.3f" [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
    }
  }
  close $out
  exec $::env(PYTHON) scripts/spare_groups.py $cells_file $::env(SPARE_RADIUS) $groups_file \
    {*}$::env(SPARE_LAYOUT) --blocks $blocks_file >@ stdout

  # The design's cells keep their places while the spares are legalized.
  set held [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      dict set held $inst [$inst getLocation]
    }
  }

  # kinds in every group, and one of the rotating kinds in turn
  set roots [dict create]
  foreach pair $::env(SPARE_CLOCKS) {
    lassign [split $pair :] clock source
    dict set roots $source $clock
  }
  set leaves [clock_leaves $roots]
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
    set clocks [lrange [near_clocks $x $y $leaves $::env(SPARE_CLOCK_REACH) $::env(SPARE_CLOCK_SINKS)] 0 \
      [expr {$::env(SPARE_FLOPS) - 1}]]
    set index 0
    while {[llength $clocks] > 0 && $index < $::env(SPARE_FLOPS)} {
      lassign [lindex $clocks [expr {$index % [llength $clocks]}]] clock leaf
      set inst [add_spare spare_${group}_dff_$index $::env(SPARE_FLOP) $x $y]
      tie_inputs $inst $tie_net
      [$inst findITerm CLK] connect $leaf
      dict incr counts dff
      puts $report "[$inst getName] dff $::env(SPARE_FLOP) $region $x $y $clock"
      incr index
    }
    set_dont_touch [get_cells [lmap inst $fixed {$inst getName}]]
    set_dont_touch [get_nets [$tie_net getName]]
  }
  close $handle

  # groups among the cells of one block
  # A fix of the register block needs its kinds and its clock's flops close
  # by, more than the covering groups give, so the block's cells are split
  # into a few clusters and each gets a group of its own at its centre.
  if {[info exists ::env(SPARE_FOCUS_CELLS)] && $::env(SPARE_FOCUS_CELLS) ne ""} {
    set points {}
    foreach inst [$block getInsts] {
      if {![string match $::env(SPARE_FOCUS_CELLS) [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[llength $points] < $::env(SPARE_FOCUS_GROUPS)} {
      error "spares: only [llength $points] cells match $::env(SPARE_FOCUS_CELLS)"
    }
    set focus_leaves [lsearch -all -inline -index 1 -exact $leaves $::env(SPARE_FOCUS_CLOCK)]
    if {[llength $focus_leaves] == 0} {
      error "spares: no ungated leaf of $::env(SPARE_FOCUS_CLOCK)"
    }
    set focus 0
    foreach centre [focus_centres $points $::env(SPARE_FOCUS_GROUPS)] {
      lassign $centre x y
      set group focus$focus
      incr focus
      set ::spare_slot 0
      set tie_net [odb::dbNet_create $block spare_${group}_lo]
      set tie [add_spare spare_${group}_tielo $::env(SPARE_TIE) $x $y]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      set fixed [list $tie]
      foreach kind $::env(SPARE_FOCUS_KINDS) {
        lassign [split $kind :] kind_name master count
        for {set index 0} {$index < $count} {incr index} {
          set inst [add_spare spare_${group}_${kind_name}_$index $master $x $y]
          tie_inputs $inst $tie_net
          lappend fixed $inst
          dict incr counts $kind_name
          puts $report "[$inst getName] $kind_name $master focus $x $y"
        }
      }
      set leaf [lindex [near_clocks $x $y $focus_leaves 1e9 1] 0 1]
      for {set index 0} {$index < $::env(SPARE_FOCUS_FLOPS)} {incr index} {
        set inst [add_spare spare_${group}_dff_$index $::env(SPARE_FLOP) $x $y]
        tie_inputs $inst $tie_net
        [$inst findITerm CLK] connect $leaf
        dict incr counts dff
        puts $report "[$inst getName] dff $::env(SPARE_FLOP) focus $x $y $::env(SPARE_FOCUS_CLOCK)"
      }
      set_dont_touch [get_cells [lmap inst $fixed {$inst getName}]]
      set_dont_touch [get_nets [$tie_net getName]]
    }
  }
  close $report
  detailed_placement
  set moved 0
  dict for {inst location} $held {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    $inst setPlacementStatus PLACED
  }
  if {$moved > 0} {
    error "spares: legalizing the spares moved $moved cells of the design"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts "spares: $total spare cells beside $logic placed cells ($counts)"
}
