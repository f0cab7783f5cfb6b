# usage: DEF=.. LEFS=.. SETTINGS=.. PREFIX=.. openroad -exit scripts/check_floorplan.tcl

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

# settings, as make reads them
# Continued lines are joined. Values that name other variables are not
# expanded, so the settings that this check reads are written out in full.
set settings [dict create]
foreach path $::env(SETTINGS) {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
proc setting {name} {
  global settings
  foreach key [list "$::env(PREFIX)_$name" $name] {
    if {[dict exists $settings $key]} {
      return [dict get $settings $key]
    }
  }
  fail "setting $name is missing"
  return ""
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set spare_pattern [setting SPARE_PATTERN]
proc is_spare {inst} {
  return [string match $::spare_pattern [$inst getName]]
}

# routing layers
set top_layer M5
set top_level [layer_number $top_layer]
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
  set range [setting $name]
  set highest [lindex [split $range -] end]
  if {$highest eq "" || [layer_number $highest] > $top_level} {
    fail "$name $range reaches above $top_layer"
  } else {
    pass "$name $range"
  }
}
set pin_layer [setting PIN_LAYER]
if {[layer_number $pin_layer] > $top_level} {
  fail "PIN_LAYER $pin_layer is above $top_layer"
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

set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        fail "supply pin [$bterm getName] has a shape off $top_layer"
      }
      incr supply_pins
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
} else {
  pass "$supply_pins supply pin shapes on $top_layer"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set utilization [expr {$cell_area / $core_area}]
set target [setting UTILIZATION]
puts [format "     die %.3f x %.3f um, core %.1f um2, cells %.1f um2 with %.1f um2 of spares" \
  [um [$die dx]] [um [$die dy]] $core_area $cell_area $spare_area]
if {$utilization < $target - 0.02 || $utilization > $target + 0.05} {
  fail [format "utilization %.3f is not within -0.02 and +0.05 of %.2f" $utilization $target]
} else {
  pass [format "utilization %.3f against %.2f" $utilization $target]
}
puts [format "     utilization without spares %.3f, spares %.3f" \
  [expr {($cell_area - $spare_area) / $core_area}] [expr {$spare_area / $core_area}]]
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance placed"
}

# keep-outs and macros
# The lane holds no macro, and no blockage is needed in it.
if {$macros > 0} {
  fail "$macros macros in a block that should hold none"
}
set blockages [llength [$block getBlockages]]
if {$blockages > 0} {
  fail "$blockages placement blockages"
} else {
  pass "no macros and no blockages"
}

# pins
set die_y [$die yMin]
set wrong_side {}
set wrong_layer {}
array set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend wrong_side $name
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMin] != $die_y} {
    lappend wrong_side $name
  }
  if {[[$box getTechLayer] getName] ne $pin_layer} {
    lappend wrong_layer $name
  }
  set pin_x($name) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {[llength $wrong_side] > 0} {
  fail "[llength $wrong_side] pins off the south edge, such as [lindex $wrong_side 0]"
} else {
  pass "every signal pin on the south edge"
}
if {[llength $wrong_layer] > 0} {
  fail "[llength $wrong_layer] pins not on $pin_layer, such as [lindex $wrong_layer 0]"
} else {
  pass "every signal pin on $pin_layer"
}
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
if {![info exists pin_x(eng_clk)] || abs($pin_x(eng_clk) - $middle) > 0.5} {
  fail "eng_clk is not at the middle of the edge"
} else {
  pass [format "eng_clk at %.2f um, middle %.2f um" $pin_x(eng_clk) $middle]
}
proc span {pattern} {
  global pin_x
  set xs {}
  foreach name [array names pin_x $pattern] {
    lappend xs $pin_x($name)
  }
  if {[llength $xs] == 0} {
    return {0 0}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
lassign [span cfg_*] cfg_low cfg_high
lassign [span bc_*] bc_low bc_high
lassign [span res_*] res_low res_high
if {$cfg_high < $bc_low && $bc_high < $res_low} {
  pass "cfg_* west of bc_*, res_* east of bc_*"
} else {
  fail "pin groups out of order: cfg $cfg_low-$cfg_high, bc $bc_low-$bc_high, res $res_low-$res_high"
}

# scan chains
set scan_masters {}
set plain_masters {}
foreach pair [setting SCAN_TWINS] {
  lassign [split $pair :] plain scan
  lappend scan_masters $scan
  lappend plain_masters $plain
}
# Spare flops are scan flops on no chain, and are counted apart.
set scan_flops {}
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters && [is_spare $inst]} {
    incr spare_flops
  } elseif {$master in $scan_masters} {
    lappend scan_flops [$inst getName]
  } elseif {$master in $plain_masters || [string match DFF* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops without scan"
} else {
  pass "[llength $scan_flops] flops, all scan flops, and $spare_flops spare flops"
}

# buffers, hold buffers and inverters, which repair may put into a chain
# Repair may take the kit's clock inverters for a data net too.
proc is_repeater {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
                || [string match CKINV* $master]}]
}

# the pins of a net, and of the nets behind its repeaters
proc loads {net pin} {
  set found {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin} {
        lappend found $inst
      } elseif {[is_repeater [[$inst getMaster] getName]]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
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
array set visited {}
set chains [setting SCAN_CHAINS]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    set next [loads $net SI]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[info exists visited([$inst getName])]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    if {[is_spare $inst]} {
      fail "chain $chain runs through spare [$inst getName]"
    }
    set visited([$inst getName]) $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  # The chain's last output reaches its port through buffers, hold buffers
  # and inverters, which repair may put in, and through the AND gate that
  # holds it low while test_mode is 0.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set gated 0
  set stack [list $net]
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
  if {$gated != 1} {
    fail "chain $chain passes $gated gates with test_mode on its way out, not one"
  }
  if {!$ended} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  lappend lengths $length
}
set stitched [array size visited]
if {$stitched != [llength $scan_flops]} {
  fail "$stitched of [llength $scan_flops] scan flops are on a chain"
} elseif {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unbalanced: $lengths"
} else {
  pass "$chains chains of $lengths flops"
}

# scan enable on every scan flop and clock gate, through buffers alone
set enabled 0
set inverted 0
set spares_enabled 0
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
    if {$pin eq "SE" && [is_spare $inst]} {
      incr spares_enabled
    } elseif {$pin eq "SE"} {
      incr enabled
      if {$parity} {
        incr inverted
      }
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      lappend stack [list [[$inst findITerm Y] getNet] $parity]
    } elseif {[string match INV* $master]} {
      lappend stack [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    }
  }
}
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![is_spare $inst]} {
    incr expected
  }
}
if {$enabled != $expected || $inverted > 0 || $spares_enabled > 0} {
  fail "scan_en reaches $enabled of $expected SE pins, $inverted of them inverted, and $spares_enabled of spares"
} else {
  pass "scan_en reaches all $expected SE pins and no spare"
}

# spare cells
source scripts/check_spares.tcl
check_spares [dict create pattern $spare_pattern tie_master [setting TIE_LOW] clocks [setting SPARE_CLOCKS] \
  reach [setting SPARE_REACH] slack [setting SPARE_SLACK] lane_macro "" covered $::env(SPARE_COVERED) \
  cells $cells cell_area $cell_area spare_area $spare_area]

puts "$failures failed"
exit [expr {$failures > 0}]
