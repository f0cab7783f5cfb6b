# usage: sourced by scripts/check_floorplan_top.tcl when FLOORPLAN=rows

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# lanes by name and orientation
set names [lsort -dictionary [lmap lane $lanes {$lane getName}]]
set turned {}
foreach lane $lanes {
  if {[$lane getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$lane getName] [$lane getOrient]"
  }
}
if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  fail "lanes of $::env(LANE_MACRO) are [join $names {, }], not u_lane0 to u_lane7"
} elseif {[llength $turned] > 0} {
  fail "lanes turned other than R0, MX, MY or R180: [join $turned {, }]"
} else {
  pass "u_lane0 to u_lane7 of $::env(LANE_MACRO), each R0, MX, MY or R180"
}

# rows and channels
# A row is the lanes that share a south edge, and a channel is the band
# between two rows. Lanes of a row must abut.
set rows [dict create]
foreach lane $lanes {
  dict lappend rows [[$lane getBBox] yMin] $lane
}
set row_ys [lsort -integer [dict keys $rows]]
set row_spans {}
foreach y $row_ys {
  set top [tcl::mathfunc::max {*}[lmap lane [dict get $rows $y] {[$lane getBBox] yMax}]]
  lappend row_spans [list $y $top]
}
set limit $::env(CHANNEL_LIMIT)
set gaps {}
set channels {}
set closed {}
for {set row 1} {$row < [llength $row_spans]} {incr row} {
  lassign [lindex $row_spans [expr {$row - 1}]] below_y0 below_y1
  set channel [um [expr {[lindex $row_spans $row 0] - $below_y1}]]
  set between "the rows at [um $below_y0] and [um [lindex $row_spans $row 0]] um"
  lappend channels $channel
  lappend gaps [list $channel $between]
  if {$channel <= 0} {
    lappend closed [format "%.3f um between %s" $channel $between]
  }
}
set apart {}
foreach y $row_ys {
  set members {}
  foreach lane [dict get $rows $y] {
    lappend members [list [$lane getName] [[$lane getBBox] xMin] [[$lane getBBox] xMax]]
  }
  set members [lsort -integer -index 1 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [lindex $members [expr {$i - 1}]] west_name - west_x1
    lassign [lindex $members $i] east_name east_x0
    set gap [um [expr {$east_x0 - $west_x1}]]
    lappend gaps [list $gap "$west_name and $east_name"]
    if {$gap != 0} {
      lappend apart [format "%s and %s %.3f um" $west_name $east_name $gap]
    }
  }
}
if {[llength $apart] > 0} {
  fail "lanes of a row that do not abut: [join $apart {, }]"
} else {
  pass [format "%d rows of lanes at y %s um, the lanes of each row abutting" [llength $row_ys] \
    [join [lmap y $row_ys {format %.3f [um $y]}] {, }]]
}
if {[llength $closed] > 0} {
  fail "rows of lanes with no channel between them: [join $closed {, }]"
} elseif {[llength $channels] == 0} {
  fail "all lanes stand in one row, with no channel"
} else {
  pass "channels of [join [lmap channel $channels {format %.3f $channel}] { and }] um between the rows"
}
lassign [lindex [lsort -real -index 0 $gaps] end] widest between
if {$widest > $limit} {
  fail [format "a gap between lanes is %.3f um, over %g um, between %s" $widest $limit $between]
} else {
  pass [format "gaps between lanes at most %.3f um, limit %g um" $widest $limit]
}

# lane pins onto a channel
# A lane placed R0 or MY has its pins on its south edge, MX or R180 on its
# north edge. The band in front of them up to the next row must hold no
# block. A lane turned otherwise has failed above.
set blocks [concat $lanes $acc_rams $res_rams]
set lane_sides [dict create south {} north {}]
set astray {}
foreach lane $lanes {
  if {[$lane getOrient] ni {R0 MX MY R180}} {
    continue
  }
  set name [$lane getName]
  set row [lsearch -exact $row_ys [[$lane getBBox] yMin]]
  lassign [box_of $lane] x0 y0 x1 y1
  if {[$lane getOrient] in {R0 MY}} {
    set side south
    set neighbour [expr {$row - 1}]
  } else {
    set side north
    set neighbour [expr {$row + 1}]
  }
  if {$neighbour < 0 || $neighbour >= [llength $row_ys]} {
    lappend astray "$name [$lane getOrient] faces the core's $side edge"
    continue
  }
  if {$side eq "south"} {
    set band [list $x0 [lindex $row_spans $neighbour 1] $x1 $y0]
  } else {
    set band [list $x0 $y1 $x1 [lindex $row_spans $neighbour 0]]
  }
  lassign $band bx0 by0 bx1 by1
  foreach other $blocks {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$other ne $lane && $ox0 < $bx1 && $ox1 > $bx0 && $oy0 < $by1 && $oy1 > $by0} {
      lappend astray "[$other getName] stands in the channel in front of $name"
    }
  }
  dict lappend lane_sides $side $name
}
if {[llength $astray] > 0} {
  fail "lane pins off a channel: [join $astray {, }]"
} else {
  pass "every lane's pins face a channel, south [join [lsort -dictionary [dict get $lane_sides south]] { }],\
    north [join [lsort -dictionary [dict get $lane_sides north]] { }]"
}

# blocks in the core, apart or abutting
# Two blocks either abut or stand a halo apart, since a narrower gap leaves
# a strip inside the keep-out where no cell can stand.
set halo_x [ord::microns_to_dbu $::env(HALO_X)]
set halo_y [ord::microns_to_dbu $::env(HALO_Y)]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx0 cy0 cx1 cy1
set outside {}
set overlaps {}
set crowded {}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  set inst [lindex $blocks $i]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend outside [$inst getName]
  }
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set other [lindex $blocks $j]
    lassign [box_of $other] ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    set pair "[$inst getName] and [$other getName]"
    if {$gap_x < 0 && $gap_y < 0} {
      lappend overlaps $pair
    } elseif {($gap_x == 0 && $gap_y < 0) || ($gap_y == 0 && $gap_x < 0)} {
      continue
    } elseif {$gap_x < $halo_x && $gap_y < $halo_y} {
      lappend crowded [format "%s %.3f um apart" $pair [um [expr {max($gap_x, $gap_y)}]]]
    }
  }
}
if {[llength $outside] > 0} {
  fail "blocks outside the core: [join $outside {, }]"
} else {
  pass "all [llength $blocks] blocks inside the core"
}
if {[llength $overlaps] > 0} {
  fail "blocks overlap: [join $overlaps {, }]"
} else {
  pass "no two blocks overlap"
}
if {[llength $crowded] > 0} {
  fail "blocks inside another's halo of $::env(HALO_X) x $::env(HALO_Y) um: [join $crowded {, }]"
} else {
  pass "every block's halo of $::env(HALO_X) x $::env(HALO_Y) um clear of the blocks that do not abut it"
}

# SRAM pins onto free core
# Their pins lie on the macro's west edge, so an R0 or MX macro has them on
# the west and an MY or R180 macro on the east. The free core in front of
# them reaches the next block that overlaps the macro in y, or the core's
# edge.
set min_channel [ord::microns_to_dbu $::env(MIN_BANK_CHANNEL)]
set narrow {}
set turned {}
set narrowest {}
foreach ram [concat $acc_rams $res_rams] {
  lassign [box_of $ram] x0 y0 x1 y1
  switch [$ram getOrient] {
    R0 - MX {set east 0}
    MY - R180 {set east 1}
    default {
      lappend turned "[$ram getName] [$ram getOrient]"
      continue
    }
  }
  set free [expr {$east ? $cx1 - $x1 : $x0 - $cx0}]
  foreach other $blocks {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$other eq $ram || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$east && $ox0 >= $x1} {
      set free [expr {min($free, $ox0 - $x1)}]
    } elseif {!$east && $ox1 <= $x0} {
      set free [expr {min($free, $x0 - $ox1)}]
    }
  }
  set side [expr {$east ? "east" : "west"}]
  if {$narrowest eq "" || [um $free] < [lindex $narrowest 0]} {
    set narrowest [list [um $free] [$ram getName] $side]
  }
  if {$free < $min_channel} {
    lappend narrow [format "%s %s pins %.3f um" [$ram getName] $side [um $free]]
  }
}
if {[llength $turned] > 0} {
  fail "SRAMs turned other than R0, MX, MY or R180: [join $turned {, }]"
}
if {[llength $narrow] > 0} {
  fail "SRAM pins facing less than $::env(MIN_BANK_CHANNEL) um of free core: [join $narrow {, }]"
} elseif {$narrowest eq ""} {
  fail "no SRAM to measure"
} else {
  pass [format "every SRAM's pins face %g um or more of free core, the least %.3f um at %s (%s)" \
    $::env(MIN_BANK_CHANNEL) {*}$narrowest]
}
