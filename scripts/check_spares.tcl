# usage: source from a floorplan check, which defines fail, pass and um,
# and call check_spares

# A spare is named <prefix>_<kind>_<n> and its tie cell <prefix>_tielo;
# returns {prefix kind}, or nothing for another name.
proc spare_name {name} {
  if {[regexp {^(.+)_tielo$} $name -> prefix]} {
    return [list $prefix tie]
  }
  if {[regexp {^(.+)_([a-z]+[0-9]*)_[0-9]+$} $name -> prefix kind]} {
    return [list $prefix $kind]
  }
  return {}
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# The clock that reaches a flop's CLK through buffers and inverters alone,
# "gated" behind a clock gate, or empty.
proc spare_clock {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $roots [$bterm getName]]} {
        return [dict get $roots [$bterm getName]]
      }
    }
    set drivers [net_driver $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [[lindex $drivers 0] getInst]
    if {[dict exists $roots [$driver getName]]} {
      return [dict get $roots [$driver getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The region of a point at the top, as the flow chose the groups: west or
# east of the lanes, north or south of them, or the spine between the rows.
proc region_of {x y lane_box} {
  if {$lane_box eq ""} {
    return core
  }
  lassign $lane_box x0 y0 x1 y1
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

# The options: pattern (a glob that names every spare and tie cell of the
# groups), tie_master, clocks (clock:source pairs, a source being a port or
# a root cell), reach and slack (um), lane_macro (empty in the lane),
# covered (the flow's list of the cells placed when the groups were
# chosen), the utilization's cells, cell_area and spare_area, and
# optionally used, a dict of the spares that an ECO's patch takes, and
# focus_cells, focus_radius, focus_gates (kind:count pairs), focus_flops
# and focus_clock, the free spares that one block must find near its cells.
proc check_spares {options} {
  set block [ord::get_db_block]
  set pattern [dict get $options pattern]
  set tie_master [dict get $options tie_master]

  # spares by group and kind
  set groups [dict create]
  set kinds [dict create]
  set misnamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set parsed [spare_name $name]
    if {$parsed eq ""} {
      lappend misnamed $name
      continue
    }
    lassign $parsed prefix kind
    dict lappend groups $prefix $inst
    dict incr kinds $kind
  }
  if {[dict size $groups] == 0} {
    fail "no cell matches the spare pattern $pattern"
    return
  }
  if {[llength $misnamed] > 0} {
    fail "[llength $misnamed] cells match $pattern but not <group>_<kind>_<n>, such as [lindex $misnamed 0]"
  }
  set count [tcl::mathop::+ {*}[dict values $kinds]]
  set by_kind {}
  set others [dict keys $kinds]
  foreach kind [list inv buf nand2 nor2 aoi21 oai21 xnor2 ao22 dff tie] {
    if {[dict exists $kinds $kind]} {
      lappend by_kind "$kind [dict get $kinds $kind]"
      set others [lsearch -all -inline -not -exact $others $kind]
    }
  }
  foreach kind [lsort $others] {
    lappend by_kind "$kind [dict get $kinds $kind]"
  }
  set by_kind [join $by_kind ", "]
  set ties [expr {[dict exists $kinds tie] ? [dict get $kinds tie] : 0}]
  puts [format "     %d spare groups, %d spares and %d tie cells (%s), %.1f um2" [dict size $groups] \
    [expr {$count - $ties}] $ties $by_kind [dict get $options spare_area]]
  puts [format "     spare groups hold %.2f%% of the level's %d cells and %.2f%% of its %.1f um2 of cells" \
    [expr {100.0 * $count / [dict get $options cells]}] [dict get $options cells] \
    [expr {100.0 * [dict get $options spare_area] / [dict get $options cell_area]}] [dict get $options cell_area]]

  # tie-off and open outputs
  # Every input but a flop's clock sits on the group's tie net, which a tie
  # cell drives and only the group's own spares load. A spare that a fix
  # has used belongs to an ECO, and only those that its patch names may
  # leave the tie net.
  set used [expr {[dict exists $options used] ? [dict get $options used] : {}}]
  set off_tie {}
  set driving {}
  set flops {}
  dict for {prefix members} $groups {
    set tie_net ${prefix}_lo
    foreach inst $members {
      set name [$inst getName]
      set kind [lindex [spare_name $name] 1]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      }
      if {[dict exists $used $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
          set drivers [expr {$net eq "NULL" ? {} : [net_driver $net]}]
          if {$net eq "NULL" || [$net getName] ne $tie_net || [llength $drivers] != 1 ||
              [[[lindex $drivers 0] getInst] getMaster] ne [[ord::get_db] findMaster $tie_master]} {
            lappend off_tie "$name/[$mterm getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          set loads [llength [$net getBTerms]]
          foreach load [$net getITerms] {
            set load_name [[$load getInst] getName]
            if {$load eq $iterm} {
              continue
            }
            if {$kind ne "tie" || ![string match $pattern $load_name] ||
                [lindex [spare_name $load_name] 0] ne $prefix || [[$load getMTerm] getName] eq "CLK"} {
              incr loads
            }
          }
          if {$loads > 0} {
            lappend driving "$name/[$mterm getName] ([$net getName], [expr {$loads == 1 ? "1 load" : "$loads loads"}])"
          }
        }
      }
    }
  }
  set free [expr {[dict size $used] > 0 ? "free " : ""}]
  if {[llength $off_tie] > 0} {
    fail "[llength $off_tie] spare inputs off their group's tie net or its $tie_master, such as [lindex $off_tie 0]"
  } else {
    pass "every ${free}spare input on its group's tie net, driven by $tie_master"
  }
  if {[llength $driving] > 0} {
    fail "[llength $driving] spare outputs drive loads, such as [lindex $driving 0]"
  } else {
    pass "every ${free}spare output open, every tie net on its own group's spares alone"
  }
  if {[dict size $used] > 0} {
    puts "     [dict size $used] spares taken by the ECO's patch: [join [lsort [dict keys $used]] {, }]"
  }

  # flops on an ungated clock
  set roots [dict create]
  foreach pair [dict get $options clocks] {
    lassign [split $pair :] clock source
    dict set roots $source $clock
  }
  set clocked [dict create]
  set stray {}
  foreach inst $flops {
    set clock [spare_clock [$inst findITerm CLK] $roots]
    if {$clock eq "" || $clock eq "gated"} {
      lappend stray "[$inst getName] ([expr {$clock eq "" ? "no root" : "gated"}])"
    } else {
      dict incr clocked $clock
    }
  }
  if {[llength $flops] == 0} {
    fail "no spare flops"
  } elseif {[llength $stray] > 0} {
    fail "[llength $stray] spare flops off an ungated clock root, such as [lindex $stray 0]"
  } else {
    set by_clock [join [lmap {clock number} $clocked {string cat "$clock $number"}] ", "]
    pass "[llength $flops] spare flops on ungated clocks ($by_clock)"
  }

  # spares beside one block
  # A fix of the block must find enough free gates, and flops of its clock,
  # within the radius of its nearest own cell.
  if {[dict exists $options focus_cells]} {
    set focus_points {}
    foreach inst [$block getInsts] {
      if {[string match [dict get $options focus_cells] [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend focus_points [centre_of $inst]
      }
    }
    if {[llength $focus_points] == 0} {
      fail "no cell matches [dict get $options focus_cells]"
    } else {
      set radius [dict get $options focus_radius]
      set near [dict create]
      set near_flops 0
      dict for {prefix members} $groups {
        foreach inst $members {
          set name [$inst getName]
          set kind [lindex [spare_name $name] 1]
          if {$kind eq "tie" || [dict exists $used $name]} {
            continue
          }
          lassign [centre_of $inst] x y
          set nearest 1e9
          foreach point $focus_points {
            lassign $point fx fy
            set nearest [expr {min($nearest, hypot($fx - $x, $fy - $y))}]
          }
          if {$nearest > $radius} {
            continue
          }
          if {[$inst findITerm CLK] eq "NULL"} {
            dict incr near $kind
          } elseif {[spare_clock [$inst findITerm CLK] $roots] eq [dict get $options focus_clock]} {
            incr near_flops
          }
        }
      }
      set short {}
      set found {}
      foreach need [dict get $options focus_gates] {
        lassign [split $need :] kind count
        set have [expr {[dict exists $near $kind] ? [dict get $near $kind] : 0}]
        lappend found "$kind $have"
        if {$have < $count} {
          lappend short "$kind $have of $count"
        }
      }
      set clock [dict get $options focus_clock]
      if {$near_flops < [dict get $options focus_flops]} {
        lappend short "$clock flops $near_flops of [dict get $options focus_flops]"
      }
      set where "within $radius um of [dict get $options focus_cells]"
      if {[llength $short] > 0} {
        fail "free spares $where fall short: [join $short {, }]"
      } else {
        pass "free spares $where: [join $found {, }], $near_flops $clock flops"
      }
    }
  }

  # reach of the groups
  # A group stands at the mean of its cells. Every own cell is measured to
  # the nearest group, whichever region holds it.
  set centres {}
  dict for {prefix members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [centre_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
  set lane_box ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $options lane_macro]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$lane_box ne ""} {
      lassign $lane_box x0 y0 x1 y1
      lassign $corners a b c d
      set corners [list [expr {min($x0, $a)}] [expr {min($y0, $b)}] [expr {max($x1, $c)}] [expr {max($y1, $d)}]]
    }
    set lane_box $corners
  }
  # Groups are chosen over the cells placed by then, which the flow lists.
  # Cells that the trees and repairs add later are measured and reported,
  # not judged.
  set covered [dict create]
  set path [dict get $options covered]
  if {![file readable $path]} {
    fail "the list of cells that the spare groups cover, $path, is missing"
    return
  }
  set handle [open $path]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set covered $name 1
    }
  }
  close $handle
  if {[dict size $covered] == 0} {
    fail "$path lists no cells"
    return
  }
  set worst [dict create]
  set later_worst {0.0 "" 0 0}
  set later 0
  set missing [dict size $covered]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP" ||
        [$master isFiller] || [$master isEndCap] || [string match $pattern $name]} {
      continue
    }
    lassign [centre_of $inst] x y
    set nearest 1e9
    foreach {gx gy} $centres {
      set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
    }
    if {![dict exists $covered $name]} {
      incr later
      if {$nearest > [lindex $later_worst 0]} {
        set later_worst [list $nearest $name $x $y]
      }
      continue
    }
    incr missing -1
    set region [region_of $x $y $lane_box]
    if {![dict exists $worst $region] || $nearest > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $nearest $name $x $y]
    }
  }
  if {$later > 0} {
    lassign $later_worst distance name x y
    puts [format "     %d cells added after the groups, farthest %.1f um, at %s (%.1f, %.1f)" $later $distance $name $x $y]
  }
  set limit [expr {[dict get $options reach] + [dict get $options slack]}]
  set far {}
  set largest 0.0
  foreach region [list core west spine east north south] {
    if {![dict exists $worst $region]} {
      continue
    }
    lassign [dict get $worst $region] distance name x y
    if {[dict size $worst] > 1} {
      puts [format "     spare reach %-5s %5.1f um, at %s (%.1f, %.1f)" $region $distance $name $x $y]
    }
    if {$distance > $limit} {
      lappend far $region
    }
    set largest [expr {max($largest, $distance)}]
  }
  set note ""
  if {$missing > 0} {
    set note ", $missing listed cells since removed"
  }
  if {[dict size $worst] == 0} {
    fail "no own cells to measure the spare groups against"
  } elseif {[llength $far] > 0} {
    set where [expr {[dict size $worst] > 1 ? " in [join $far ", "]" : ""}]
    fail [format "spare reach %.1f um, over %g um and %g um of legalization%s%s" $largest \
      [dict get $options reach] [dict get $options slack] $where $note]
  } else {
    pass [format "every own cell within %.1f um of a spare group, limit %g um and %g um of legalization%s" \
      $largest [dict get $options reach] [dict get $options slack] $note]
  }
}
