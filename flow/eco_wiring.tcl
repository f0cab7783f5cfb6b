# patch of the base's connections
# Spare pins leave their tie net for the patch nets and the changed
# endpoints take the patch outputs. Every net that loses or gains a pin is
# touched, and the old logic stays where it is.
proc apply_patch {path} {
  set block [ord::get_db_block]
  set touched {}
  set patch [open $path]
  foreach line [split [read $patch] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      create_net {
        odb::dbNet_create $block [lindex $fields 1]
      }
      connect {
        lassign $fields - name pin net_name
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          error "patch: no instance $name or net $net_name in the base"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "patch: $name has no pin $pin"
        }
        # Spares and their tie nets are dont_touch in the base, which the
        # reconnection lifts for a moment and then puts back.
        set old [$iterm getNet]
        set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
        if {$old ne "NULL"} {
          lappend held $old [$old isDoNotTouch]
        }
        foreach {object keep} $held {
          $object setDoNotTouch 0
        }
        if {$old ne "NULL"} {
          lappend touched [$old getName]
          $iterm disconnect
        }
        $iterm connect $net
        lappend touched $net_name
        foreach {object keep} $held {
          $object setDoNotTouch $keep
        }
      }
      "" {}
      default {
        error "patch: cannot read '$line'"
      }
    }
  }
  close $patch
  return [lsort -unique $touched]
}

# wiring of the touched nets
# Each "wire" line is one element of a DEF route: a layer, TAPER where the
# net's rule is set aside, points, and a via or a RECT at the last point.
# "route" marks a net that gains pins, and "detach" a kept pin that the
# scratch route leaves out, since the kept wiring already reaches it.
proc read_wiring {path} {
  set elements [dict create]
  set routed {}
  set detached [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      net {
        set name [lindex $words 1]
        dict set elements $name {}
        dict set detached $name {}
      }
      wire {
        dict lappend elements $name [lrange $words 1 end]
      }
      route {
        lappend routed $name
      }
      detach {
        dict lappend detached $name [lrange $words 1 2]
      }
      note - anchor - end - "" {}
      default {
        error "wiring: cannot read '$line' in $path"
      }
    }
  }
  close $file
  set wiring [dict create]
  dict for {name list} $elements {
    dict set wiring $name [dict create elements $list route [expr {[lsearch -exact $routed $name] >= 0}] \
      detach [dict get $detached $name]]
  }
  return $wiring
}

proc replace_wires {net elements} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $elements] == 0} {
    return
  }
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach words $elements {
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL"} {
      error "wiring of [$net getName]: no layer in '$words'"
    }
    set index 1
    set taper 0
    if {[lindex $words 1] eq "TAPER"} {
      set taper 1
      incr index
    }
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set x 0
    set y 0
    while {$index < [llength $words]} {
      set word [lindex $words $index]
      if {$word eq "("} {
        set close [lsearch -start $index $words ")"]
        set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] > 2} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      } elseif {$word eq "RECT"} {
        lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      } else {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if {$via eq "NULL"} {
            error "wiring of [$net getName]: no via $word"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

proc load_wiring {wiring} {
  set block [ord::get_db_block]
  dict for {name orders} $wiring {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wiring: no net $name"
    }
    replace_wires $net [dict get $orders elements]
  }
}

# held nets
# The router moves the wires of other nets to make way, whatever their
# wire type or dont_touch. A net that is special keeps its shapes as
# obstructions, so every net but the routed ones is made special here,
# with each wire and via of its routing as a special wire. The session
# that does this writes nothing back to the base.
# Shapes on a pin of LEFT_OUT, with their vias, are not held: the scratch
# route takes those pins off the net, and the net's own metal on them would
# stand there as faults that no route can mend.
proc on_pins {shape pins} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layers [list [$via getBottomLayer] [$via getTopLayer]]
  } else {
    set layers [list [$shape getTechLayer]]
  }
  foreach {layer box} $pins {
    if {[lsearch -exact $layers $layer] >= 0 && [$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax]
        && [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} {
      return 1
    }
  }
  return 0
}

proc hold_wire {net {left_out {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set pins {}
  foreach iterm $left_out {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend pins [$box getTechLayer] $rect
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::dbShape]
  set shapes 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[on_pins $shape $pins]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::delete_dbWireShapeItr $iterator
  odb::dbWire_destroy $wire
  return $shapes
}

proc hold_nets {routed} {
  set block [ord::get_db_block]
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
      continue
    }
    $net setSpecial
    incr held
    incr shapes [hold_wire $net]
  }
  puts "held nets: $held, with $shapes shapes"
}
