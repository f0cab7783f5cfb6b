# placement regions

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
          error "region [$region getName] has no group of its name"
        }
        $group addInst $inst
        return
      }
    }
  }
}

# Synthesis names its clock gates after no unit, so a gate would join no
# region and legalization would put it outside the box of the registers
# behind it: the gate of the register block's idle count stood 45 um north
# of them, and the sys_clk tree ran there and back. Returns the clock gates
# whose gated registers are all among the given cells.
proc region_gates {cells} {
  set members [dict create]
  foreach inst $cells {
    dict set members [$inst getName] 1
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $members [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set loads 0
    set inside 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {![dict exists $members [[$iterm getInst] getName]]} {
          set inside 0
        }
      }
    }
    if {$loads > 0 && $inside} {
      lappend gates $inst
    }
  }
  return $gates
}
