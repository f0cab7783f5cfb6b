proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc twin_table {pairs} {
  set twins [dict create]
  foreach pair $pairs {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
  }
  return $twins
}

# Replace each plain flop by its scan twin under the same name, and put the
# clock gates' test enables on the scan enable. Returns the number swapped.
proc scan_swap {twins enable_name gate_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "scan enable net $enable_name not found"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] "${name}_scan"]
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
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
  return [list $swapped $gates]
}

# Remove a net whose only pin left is its driver, and the driver with it if
# that drives nothing else (tie cells and the buffers behind them).
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return
  }
  set driver [lindex $iterms 0]
  if {![$driver isOutputSignal]} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Stitch the scan flops into chains by location. The flops are cut into
# chains of equal length from west to east, and each chain into an even
# number of columns that it runs up and down, so that it starts and ends on
# the south edge beside its pins.
proc scan_stitch {scan_masters chains strip_width scan_in scan_out buffer} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set width [ord::dbu_to_microns [expr {[lindex $members end 1] - [lindex $members 0 1]}]]
    set strips [expr {max(2, 2 * round($width / (2.0 * $strip_width)))}]

    set order {}
    set size [llength $members]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set column [lrange $members [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
      set column [lsort -integer -index 2 $column]
      if {$strip % 2 == 1} {
        set column [lreverse $column]
      }
      lappend order {*}$column
    }

    set previous [[$block findBTerm [format $scan_in $chain]] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the chain leaves through a buffer of its own
    set port [[$block findBTerm [format $scan_out $chain]] getNet]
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
    lappend lengths [llength $order]
  }
  return $lengths
}
