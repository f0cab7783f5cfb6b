# usage: sourced by scripts/check_floorplan_top.tcl when FLOORPLAN=spine

# lanes: two rows facing the spine, channels within the limit
set limit $::env(CHANNEL_LIMIT)
set rows [dict create]
foreach lane $lanes {
  set box [$lane getBBox]
  dict lappend rows [$box yMin] $lane
}
if {[dict size $rows] != 2} {
  fail "lanes stand in [dict size $rows] rows, not 2"
} else {
  lassign [lsort -integer [dict keys $rows]] south_y north_y
  set wrong {}
  foreach {y orient} [list $south_y MX $north_y R0] {
    foreach lane [dict get $rows $y] {
      if {[$lane getOrient] ne $orient} {
        lappend wrong "[$lane getName] [$lane getOrient]"
      }
    }
  }
  if {[llength $wrong] > 0} {
    fail "lanes not facing the spine: $wrong"
  } else {
    pass "north row R0, south row MX"
  }
  set spine [um [expr {[[[lindex [dict get $rows $north_y] 0] getBBox] yMin] - [[[lindex [dict get $rows $south_y] 0] getBBox] yMax]}]]
  if {$spine > $limit || $spine <= 0} {
    fail [format "spine %.3f um is not within 0 and %.1f um" $spine $limit]
  } else {
    pass [format "spine %.3f um" $spine]
  }
  set widest 0.0
  foreach y [dict keys $rows] {
    set boxes [lsort -integer -index 0 [lmap lane [dict get $rows $y] {list [[$lane getBBox] xMin] [[$lane getBBox] xMax]}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        fail "lanes overlap in the row at [um $y] um"
      }
    }
  }
  if {$widest > $limit} {
    fail [format "a gap between lanes is %.3f um, over %.1f um" $widest $limit]
  } else {
    pass [format "gaps between lanes at most %.3f um" $widest]
  }
}

# SRAMs: the accumulator columns as set, each macro's pins facing a bank
# channel, results macros facing east
# A macro's pin edge (west for R0, east for MY) must look on free core of
# at least the channel width, as far as the next block or the core's edge.
set expected [dict create]
set column_index 0
foreach column $::env(ACC_COLUMNS) {
  lassign [split $column :] orient slots
  foreach slot [split $slots ,] {
    if {$slot ne "-"} {
      dict set expected $slot [list $column_index $orient]
    }
  }
  incr column_index
}
set wrong {}
set narrow {}
set column_x [dict create]
set all_blocks [concat $lanes $acc_rams $res_rams]
set min_channel [ord::microns_to_dbu $::env(MIN_BANK_CHANNEL)]
foreach ram $acc_rams {
  if {![regexp {u_acc_ram(\d+)} [$ram getName] -> index] || ![dict exists $expected $index]} {
    lappend wrong "[$ram getName] is in no column"
    continue
  }
  lassign [dict get $expected $index] column orient
  dict lappend column_x $column [[$ram getBBox] xMin]
  if {[$ram getOrient] ne $orient} {
    lappend wrong "[$ram getName] [$ram getOrient], not $orient"
  }
  set box [$ram getBBox]
  if {[$ram getOrient] eq "MY"} {
    set free [expr {[$core xMax] - [$box xMax]}]
  } else {
    set free [expr {[$box xMin] - [$core xMin]}]
  }
  foreach other $all_blocks {
    set other_box [$other getBBox]
    if {$other eq $ram || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$ram getOrient] eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    } elseif {[$ram getOrient] ne "MY" && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {$free < $min_channel} {
    lappend narrow [format "%s %.3f um" [$ram getName] [um $free]]
  }
}
dict for {column xs} $column_x {
  if {[llength [lsort -unique $xs]] != 1} {
    lappend wrong "column $column is not straight"
  }
}
foreach ram $res_rams {
  if {[$ram getOrient] ne "MY"} {
    lappend wrong "[$ram getName] [$ram getOrient]"
  }
}
if {[llength $wrong] > 0} {
  fail "macros off their column or facing away: $wrong"
} else {
  pass "accumulator columns $::env(ACC_COLUMNS), results macros MY"
}
if {[llength $narrow] > 0} {
  fail "accumulator pins facing less than $::env(MIN_BANK_CHANNEL) um: $narrow"
} else {
  pass "every accumulator macro's pins face a channel of $::env(MIN_BANK_CHANNEL) um or more"
}
