# usage: DEF=.. LEFS=.. CHAINS=.. OUTPUT=.. [BLOCK_CHAINS=..] [ORDER=..] openroad -exit scripts/trace_scan.tcl
#
# CHAINS lists chain:block pairs, where block is the instance whose two
# chains the top chain must run through, or "-" for a chain of the level's
# own flops. BLOCK_CHAINS is the block's own trace, read for the length and
# inversion inside each copy. ORDER gets every chain's flops in shift order,
# as the layout connects them.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

set inside [dict create]
if {[info exists ::env(BLOCK_CHAINS)]} {
  set file [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      dict set inside [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
}

# nets that carry test_mode, which is 1 in shift
# Synthesis and repair may put inverters on it, so a net behind an even
# number of them carries test_mode too.
set test_nets [dict create]
set stack [list [list [[$block findBTerm test_mode] getNet] 0]]
while {[llength $stack] > 0} {
  set stack [lassign $stack item]
  lassign $item net parity
  if {$parity == 0} {
    dict set test_nets [$net getName] 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend stack [list [[[$iterm getInst] findITerm Y] getNet] $parity]
    } elseif {[string match INV* $master]} {
      lappend stack [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$parity}]]
    }
  }
}

# An AND gate passes the scan path when its other inputs are test_mode.
proc test_gate {inst through} {
  global test_nets
  if {![string match AND* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {$iterm eq $through || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $test_nets [$net getName]]} {
      return 0
    }
  }
  return 1
}

# loads of a net on a scan path
# Buffers, inverters and test_mode gates are followed, and the parity counts
# the inversions met. Each result is {kind name pin parity}, with kind flop,
# block or port.
proc scan_loads {net} {
  set found {}
  set stack [list [list $net 0]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack item]
    lassign $item current parity
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] "" $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block [$inst getName] $pin $parity]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop [$inst getName] $pin $parity]
      } elseif {[regexp {^(BUF|HB)} [$master getName]] || [test_gate $inst $iterm]} {
        lappend stack [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match INV* [$master getName]]} {
        lappend stack [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

set output [open $::env(OUTPUT) w]
set order [expr {[info exists ::env(ORDER)] ? [open $::env(ORDER) w] : ""}]
if {$order ne ""} {
  puts $order "# chain, first and last position from scan_in, flop or block/chain"
}
array set visited {}
foreach pair $::env(CHAINS) {
  lassign [split $pair :] chain expected_block
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$start getNet]
  set length 0
  set parity 0
  set blocks {}
  set rows {}
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after $length flops: [llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind name pin step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $name"
      } else {
        set ended 1
      }
      break
    }
    if {[info exists visited($name/$pin)]} {
      fail "chain $chain meets $name/$pin twice"
      break
    }
    set visited($name/$pin) $chain
    set inst [$block findInst $name]
    if {$kind eq "flop"} {
      incr length
      lappend rows "$chain $length $length $name"
      set parity [expr {!$parity}]
      set net [[$inst findITerm QN] getNet]
      continue
    }

    # through a block: its chain's length and inversion come from its own trace
    regexp {\[(\d+)\]} $pin -> index
    if {![dict exists $inside $index]} {
      fail "chain $chain enters $name/$pin, which the block's trace does not list"
      break
    }
    lassign [dict get $inside $index] block_length block_parity
    lappend rows "$chain [expr {$length + 1}] [expr {$length + $block_length}] $name/$index"
    incr length $block_length
    set parity [expr {$parity ^ $block_parity}]
    lappend blocks $name/$index
    set out_pin [string map {scan_in scan_out} $pin]
    set out [$inst findITerm $out_pin]
    if {$out eq "NULL"} {
      fail "$name has no pin $out_pin"
      break
    }
    set net [$out getNet]
  }
  if {!$ended} {
    if {$net eq "NULL"} {
      fail "chain $chain stops at an unconnected pin after $length flops"
    }
    continue
  }

  # the plan's assignment of chains
  if {$expected_block eq "-"} {
    if {[llength $blocks] > 0} {
      fail "chain $chain runs through $blocks, but holds the level's own flops"
      continue
    }
  } elseif {[llength $blocks] != 1 || [lindex [split [lindex $blocks 0] /] 0] ne $expected_block} {
    fail "chain $chain runs through {$blocks}, not through $expected_block alone"
    continue
  }
  puts $output "$chain $length $parity"
  if {$order ne ""} {
    puts $order [join $rows "\n"]
  }
  puts [format "chain %2d: %5d flops, %s, %s" $chain $length \
    [expr {$parity ? "inverting" : "not inverting"}] [expr {[llength $blocks] ? "through $blocks" : "own flops"}]]
}
close $output
if {$order ne ""} {
  close $order
}

puts "$failures failed"
exit [expr {$failures > 0}]
