# usage: DEF=.. LEFS=.. and the top's settings in the environment (see the
# check-top rule), openroad -exit scripts/check_floorplan_top.tcl
#
# FLOORPLAN names the arrangement's own items (check_floorplan_<name>.tcl).
# FLOORPLAN_ONLY=1 checks a floorplan, whose standard cells are not placed
# yet: its outline, blocks, pins and layers, and none of the utilization,
# keep-out, scan and spare items.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc is_spare {inst} {
  return [string match $::env(SPARE_PATTERN) [$inst getName]]
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# spares that an ECO's patch takes
# Each connect row of the patch names an instance. A spare named there may
# sit on a chain and on scan_en, and its pins may leave the tie net.
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file readable $::env(SPARES_USED)]} {
    fail "the ECO's patch $::env(SPARES_USED) is missing"
  } else {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "connect" || ![string match $::env(SPARE_PATTERN) [lindex $fields 1]]} {
        continue
      }
      set name [lindex $fields 1]
      if {[$block findInst $name] eq "NULL"} {
        fail "the ECO's patch names spare $name, which the layout lacks"
      } else {
        dict set used_spares $name 1
      }
    }
    close $handle
    puts "     [dict size $used_spares] spares used by the ECO's patch"
  }
}
proc is_free_spare {inst} {
  return [expr {[is_spare $inst] && ![dict exists $::used_spares [$inst getName]]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set floorplan_only [expr {[info exists ::env(FLOORPLAN_ONLY)] && $::env(FLOORPLAN_ONLY) eq "1"}]

# routing layers
set top_layer $::env(TOP_LAYER)
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
  set range $::env($name)
  set highest [[[[ord::get_db] getTech] findLayer [lindex [split $range -] end]] getRoutingLevel]
  if {$highest > $top_level} {
    fail "$name $range reaches above $top_layer"
  } else {
    pass "$name $range"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires supply shapes above $top_layer"
} else {
  pass "supply grid within $top_layer"
}

# blocks by master
set lanes {}
set acc_rams {}
set res_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $::env(LANE_MACRO) {lappend lanes $inst} \
    $::env(ACC_MACRO) {lappend acc_rams $inst} \
    $::env(RES_MACRO) {lappend res_rams $inst}
}
if {[llength $lanes] != 8 || [llength $acc_rams] != 8 || [llength $res_rams] != 2} {
  fail "found [llength $lanes] lanes, [llength $acc_rams] accumulator and [llength $res_rams] results macros"
}

# outline and utilization
# Utilization is the top's cells (taps and end caps left out) and SRAMs over
# the core less the lane footprints.
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
if {[info exists ::env(ASPECT_LIMIT)] && $::env(ASPECT_LIMIT) ne ""} {
  # a limit on the long side over the short one, whichever it is
  set ratio [expr {max($core_w, $core_h) / min($core_w, $core_h)}]
  if {$ratio > $::env(ASPECT_LIMIT)} {
    fail [format "core %.3f x %.3f um is %.3f:1, over %g:1" $core_w $core_h $ratio $::env(ASPECT_LIMIT)]
  } else {
    pass [format "core %.3f x %.3f um, %.3f:1 against at most %g:1" $core_w $core_h $ratio $::env(ASPECT_LIMIT)]
  }
} elseif {abs($aspect - $::env(ASPECT)) > 0.02 * $::env(ASPECT)} {
  fail [format "core aspect %.3f is not within 2%% of %.2f" $aspect $::env(ASPECT)]
} else {
  pass [format "core %.3f x %.3f um, aspect %.3f" $core_w $core_h $aspect]
}
set cell_area 0.0
set spare_area 0.0
set cells 0
set sram_area 0.0
set lane_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getName] eq $::env(LANE_MACRO)} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set free_area [expr {$core_w * $core_h - $lane_area}]
set utilization [expr {($cell_area + $sram_area) / $free_area}]
set target $::env(UTILIZATION)
puts [format "     cells %.1f um2 with %.1f um2 of spares, SRAMs %.1f um2, core less lanes %.1f um2" \
  $cell_area $spare_area $sram_area $free_area]
if {$floorplan_only} {
  puts [format "     utilization %.3f before placement and scan, not judged" $utilization]
} else {
  if {$utilization < $target - 0.02 || $utilization > $target + 0.05} {
    fail [format "utilization %.3f is not within -0.02 and +0.05 of %.2f" $utilization $target]
  } else {
    pass [format "utilization %.3f against %.2f" $utilization $target]
  }
  puts [format "     utilization without spares %.3f, spares %.3f" \
    [expr {($cell_area - $spare_area + $sram_area) / $free_area}] [expr {$spare_area / $free_area}]]
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
  } else {
    pass "every instance placed"
  }
}

# lanes and SRAMs as the arrangement sets them
source scripts/check_floorplan_$::env(FLOORPLAN).tcl

# keep-outs: no cell within the halo of a block
if {!$floorplan_only} {
  set halo_x [ord::microns_to_dbu $::env(HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(HALO_Y)]
  set blocks [concat $lanes $acc_rams $res_rams]
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $blocks {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x + 1 && [$box xMin] < [$keep xMax] + $halo_x - 1 &&
          [$box yMax] > [$keep yMin] - $halo_y + 1 && [$box yMin] < [$keep yMax] + $halo_y - 1} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  if {[llength $intruders] > 0} {
    fail "[llength $intruders] cells inside a block's keep-out, such as [lrange $intruders 0 2]"
  } else {
    pass "no cell inside a block's keep-out"
  }
}

# pins by interface
set sides [dict create west $::env(WEST_PINS) east $::env(EAST_PINS) south $::env(SOUTH_PINS) \
  north $::env(NORTH_PINS)]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set found none
  if {[llength $boxes] > 0} {
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
      set found west
    } elseif {[$box xMax] == [$die xMax]} {
      set found east
    } elseif {[$box yMin] == [$die yMin]} {
      set found south
    } elseif {[$box yMax] == [$die yMax]} {
      set found north
    }
  }
  if {$found ne $expected} {
    lappend misplaced "$name ($found, not $expected)"
  }
  incr counted
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge, such as [lrange $misplaced 0 2]"
} else {
  pass "all $counted signal pins on their interface's edge"
}

if {$floorplan_only} {
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# the top's scan chains
# Each chain runs from scan_in to scan_out through SI, QN and buffers, holds flops
# of its clock tree alone, and does not end on a synchronizer's first stage.
# buffers, hold buffers and inverters, which repair may put into a chain
# Repair may take the kit's clock inverters for a data net too.
proc is_repeater {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
                || [string match CKINV* $master]}]
}

# test_mode and its copies behind buffers and pairs of inverters, which
# synthesis and repair put on it
set test_mode_nets [dict create]
set stack [list [list [[$block findBTerm test_mode] getNet] 0]]
while {[llength $stack] > 0} {
  set stack [lassign $stack item]
  lassign $item current parity
  if {$parity == 0} {
    dict set test_mode_nets $current 1
  }
  foreach iterm [$current getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend stack [list [[[$iterm getInst] findITerm Y] getNet] $parity]
    } elseif {[string match INV* $master]} {
      lappend stack [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$parity}]]
    }
  }
}

proc scan_loads {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater [[$inst getMaster] getName]]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc root_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    dict for {clock root} $::roots {
      if {[$driver getName] eq $root} {
        return $clock
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
set roots [dict create]
foreach pair $::env(SCAN_ROOTS) {
  lassign [split $pair :] clock inst
  dict set roots $clock $inst
}
set scan_masters {}
foreach pair $::env(SCAN_TWINS) {
  lappend scan_masters [lindex [split $pair :] 1]
}
array set visited {}
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] chain clock
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set strangers 0
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[info exists visited([$inst getName])]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    if {[is_free_spare $inst]} {
      fail "chain $chain runs through spare [$inst getName]"
    }
    set visited([$inst getName]) $chain
    if {[root_of $inst] ne $clock} {
      incr strangers
    }
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  # The chain's last output reaches its port through buffers, hold buffers
  # and inverters, which repair may put in, and through the AND gate that
  # holds it low while test_mode is 0.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set gated 0
  set stack [list $net]
  set ended 0
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach bterm [$current getBTerms] {
      if {$bterm eq $out} {
        set ended 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[is_repeater $master]} {
        lappend stack [[$inst findITerm Y] getNet]
      } elseif {[string match AND2* $master]} {
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
        if {[dict exists $test_mode_nets [[$inst findITerm $other] getNet]]} {
          incr gated
          lappend stack [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  if {$length == 0 || !$ended} {
    fail "chain $chain does not run from scan_in to scan_out ($length flops)"
  } elseif {$gated != 1} {
    fail "chain $chain passes $gated gates with test_mode on its way out, not one"
  } elseif {$strangers > 0} {
    fail "chain $chain holds $strangers flops off the $clock tree"
  } elseif {[string match $::env(SYNC_FIRST_STAGE) $last]} {
    fail "chain $chain ends on a synchronizer's first stage, $last"
  } else {
    pass "chain $chain: $length flops on $clock, ends on $last"
  }
}
# Free spare flops are scan flops on no chain, and are counted apart. A
# spare flop that the ECO uses must be on a chain.
set off_chain {}
set excluded_scan {}
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[is_free_spare $inst]} {
    incr spare_flops
    continue
  }
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend excluded_scan $name
  } elseif {![info exists visited($name)]} {
    lappend off_chain $name
  }
}
if {[llength $off_chain] > 0 || [llength $excluded_scan] > 0} {
  fail "[llength $off_chain] scan flops on no chain, [llength $excluded_scan] of the kept-off flops made scan flops"
} else {
  pass "every scan flop on one chain, the kept-off flops plain, and $spare_flops spare flops apart"
}

# scan enable on every SE pin and lane, through buffers alone
set reached 0
set inverted 0
set lanes_reached 0
set spares_reached 0
set stack [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $stack] > 0} {
  set stack [lassign $stack item]
  lassign $item net parity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [is_free_spare $inst]} {
      incr spares_reached
    } elseif {$pin eq "SE"} {
      incr reached
      incr inverted $parity
    } elseif {$master eq $::env(LANE_MACRO) && $pin eq "scan_en"} {
      incr lanes_reached
      incr inverted $parity
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend stack [list [[$inst findITerm Y] getNet] $parity]
    } elseif {[string match INV* $master]} {
      lappend stack [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    }
  }
}
set expected 0
foreach inst [$block getInsts] {
  set test [$inst findITerm SE]
  if {$test ne "NULL" && ![string match $::env(SCAN_EXCLUDE) [$inst getName]] && ![is_free_spare $inst]} {
    incr expected
  }
}
if {$reached != $expected || $lanes_reached != [llength $lanes] || $inverted > 0 || $spares_reached > 0} {
  fail "scan_en reaches $reached of $expected SE pins and $lanes_reached lanes, $inverted inverted,\
    and $spares_reached of spares"
} else {
  pass "scan_en reaches all $expected SE pins, every lane and no free spare"
}

# spare cells
source scripts/check_spares.tcl
check_spares [dict create pattern $::env(SPARE_PATTERN) tie_master $::env(TIE_LOW) clocks $::env(SPARE_CLOCKS) \
  reach $::env(SPARE_REACH) slack $::env(SPARE_SLACK) lane_macro $::env(LANE_MACRO) \
  covered $::env(SPARE_COVERED) cells $cells cell_area $cell_area spare_area $spare_area used $used_spares \
  focus_cells $::env(SPARE_FOCUS_CELLS) focus_radius $::env(SPARE_FOCUS_RADIUS) \
  focus_gates $::env(SPARE_FOCUS_GATES) focus_flops $::env(SPARE_FOCUS_FLOPS) focus_clock $::env(SPARE_FOCUS_CLOCK)]

puts "$failures failed"
exit [expr {$failures > 0}]
