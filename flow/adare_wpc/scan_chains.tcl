proc root_table {pairs} {
  set roots [dict create]
  foreach pair $pairs {
    lassign [split $pair :] clock inst
    dict set roots $inst $clock
  }
  return $roots
}

# Follow a flop's clock pin back through buffers, inverters, the clock
# trees' inverter pairs and clock gates to one of the roots, and return that root's clock, or "" if none is met.
proc clock_domain {inst roots} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[dict exists $roots [$source getName]]} {
      return [dict get $roots [$source getName]]
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Swap each plain flop for its scan twin and put the clock gates on the scan
# enable, as scan_swap does, but leave out the flops and gates whose names
# match the exclusion. Every swapped flop must reach a known root, and a
# twin takes its flop's place in a placement group.
proc scan_swap_except {twins enable_name gate_pattern exclude roots} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "scan enable net $enable_name not found"
  }

  set swapped [dict create]
  set kept 0
  set unrooted {}
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
      continue
    }
    set name [$inst getName]
    if {[string match $exclude $name]} {
      incr kept
      continue
    }
    set domain [clock_domain $inst $roots]
    if {$domain eq ""} {
      lappend unrooted $name
      continue
    }
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] "${name}_scan"]
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $enable
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr swapped $domain
  }
  if {[llength $unrooted] > 0} {
    error "[llength $unrooted] flops reach no known clock root, such as [lrange $unrooted 0 4]"
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]] || [string match $exclude [$inst getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    set old [$test getNet]
    $test disconnect
    $test connect $enable
    if {$old ne "NULL"} {
      remove_dead_driver $old
    }
    incr gates
  }
  return [list $swapped $kept $gates]
}

# Order flops up and down columns of about strip_width, an even number of
# them, so that the chain starts and ends on the south side.
proc strip_order {flops strip_width} {
  set flops [lsort -integer -index 1 $flops]
  set size [llength $flops]
  set width [ord::dbu_to_microns [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]]
  set strips [expr {max(2, 2 * round($width / (2.0 * $strip_width)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set column [lrange $flops [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    set column [lsort -integer -index 2 $column]
    if {$strip % 2 == 1} {
      set column [lreverse $column]
    }
    lappend order {*}$column
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, where a scan
# capture would sample an asynchronous input straight into the tester.
# Such a last flop changes places with the nearest one before it that is
# not a first stage.
proc keep_off_end {order first_stage} {
  set last [expr {[llength $order] - 1}]
  if {![string match $first_stage [[lindex $order $last 0] getName]]} {
    return $order
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $first_stage [[lindex $order $index 0] getName]]} {
      set flop [lindex $order $index]
      set order [lreplace $order $index $index]
      return [linsert $order end $flop]
    }
  }
  error "every flop of the chain is a synchronizer's first stage"
}

# Join the flops of one chain from scan_in to scan_out, with a buffer of
# its own on the output, and return the chain's first and last flop.
proc stitch_chain {order chain buffer} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      set inputs {}
      foreach pin [$old getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $old
      foreach input $inputs {
        remove_dead_driver $input
      }
    }
  }
  set out [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$chain"]
  [$out findITerm A] connect $previous
  [$out findITerm Y] connect $port
  $out setLocation {*}[[lindex $order end 0] getLocation]
  $out setPlacementStatus PLACED
  return [list [lindex $order 0 0] [lindex $order end 0]]
}
