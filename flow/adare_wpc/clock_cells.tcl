# hand-built clock cells and what the clock-tree stage asks of the layout

source flow/common/regions.tcl

set ::hand_cells {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_location {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc pin_location {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location_of {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Two inverters in series at x, y, the first driven by the given net;
# returns the net of the second one's output. The cells are the pair's,
# the first smaller than the second.
proc add_pair {name input x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set middle [odb::dbNet_create $block ${name}_n]
  set output [odb::dbNet_create $block $name]
  lassign $::pair_cells first second
  foreach {suffix master in out} [list a $first $input $middle b $second $middle $output] {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$suffix]
    [$inst findITerm A] connect $in
    [$inst findITerm Y] connect $out
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    if {[matches_any $name $::env(CTS_REGION_PAIRS)]} {
      join_region $inst $x $y
    }
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    lappend ::hand_cells [$inst getName]
  }
  $middle setSigType CLOCK
  $output setSigType CLOCK
  return $output
}

# Repeater pairs along y from one x to another, none where the run is
# within the step; returns the last net.
proc add_trunk {name input from_x to_x y step} {
  set run [expr {$to_x - $from_x}]
  set repeaters [expr {max(0, int(ceil(abs($run) / $step)) - 1)}]
  set net $input
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set net [add_pair ${name}_$stage $net [expr {$from_x + $stage * $run / ($repeaters + 1)}] $y]
  }
  return $net
}

proc mean_x {loads} {
  set total 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set total [expr {$total + [um $x]}]
  }
  return [expr {$total / [llength $loads]}]
}

# One buffer at x, y driven by the given net; returns its output net.
proc add_buffer {name input x y master} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $output setSigType CLOCK
  return $output
}

# The net one level up the tree from a clock net. An inverter pair counts
# as one level, so that the net returned has the clock's own polarity.
proc leaf_parent {net} {
  set driver [net_driver $net]
  set input [[$driver findITerm A] getNet]
  if {![regexp {^(CKINV|INV)} [[$driver getMaster] getName]]} {
    return $input
  }
  set first [net_driver $input]
  if {![regexp {^(CKINV|INV)} [[$first getMaster] getName]]} {
    error "inverter [$driver getName] on [$net getName] is not the second of a pair"
  }
  return [[$first findITerm A] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc hand_cells {} {
  return $::hand_cells
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The output nets of the clock gates on a net and behind them.
proc gated_nets {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend found $gated {*}[gated_nets $gated]
    }
  }
  return $found
}

# The name that decides a sink's branch: a clock gate goes by the first
# register behind it.
proc sink_owner {inst} {
  if {![is_clock_gate $inst]} {
    return [$inst getName]
  }
  foreach iterm [net_loads [[$inst findITerm GCLK] getNet]] {
    return [sink_owner [$iterm getInst]]
  }
  return [$inst getName]
}

# Whether a register's scan input comes from a port, or its output reaches
# one, through buffers alone.
proc on_port_path {inst} {
  set input [$inst findITerm SI]
  set output [$inst findITerm QN]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  set net [$input getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets [list [$output getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[regexp {^(BUF|AND2)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The y of the spine's axis, midway between the lane rows.
proc spine_axis {lanes} {
  set bottoms {}
  set tops {}
  foreach lane $lanes {
    lappend bottoms [[$lane getBBox] yMin]
    lappend tops [[$lane getBBox] yMax]
  }
  set bottoms [lsort -integer $bottoms]
  set tops [lsort -integer $tops]
  return [um [expr {([lindex $tops 0] + [lindex $bottoms end]) / 2}]]
}

# The prefix of the registers that drive and read an SRAM.
proc macro_owner {name} {
  if {[regexp {u_acc_ram(\d+)} $name -> index]} {
    return "u_capture.g_bank\\\[$index\\\]"
  }
  return [lindex [split $name .] 0]
}

# Whether a clock net lies behind a clock gate, up through the tree's
# buffers and inverters.
proc behind_gate {net} {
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
    if {[is_clock_gate $driver]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock net [$net getName] lies more than 64 stages below its root"
}

# The ungated net of the built tree, driven by a buffer or an inverter,
# whose registers of the given prefix lie nearest to a point. A leaf of a
# clock gate's own tree is driven by a buffer too, so the gate is looked
# for up the tree.
proc nearest_leaf {point prefix} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set owned {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string first $prefix [[$iterm getInst] getName]] == 0} {
        lappend owned [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $owned] == 0 || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]
        || [behind_gate $net]} {
      continue
    }
    foreach inst $owned {
      lassign [$inst getLocation] x y
      set distance [expr {abs([um $x] - $px) + abs([um $y] - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}
