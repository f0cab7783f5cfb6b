# usage: INPUT_DB=.. LANE_MACRO=.. REPORT=.. with the layout tool, as $(PNR_RUN) runs it
# Lengths that decide between two arrangements of the top, in um, as
# Manhattan distances between cell origins and pin centres.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc place_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc port_place {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc centroid {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [place_of $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set report [open $::env(REPORT) w]

# eng_clk trunk from the mux's pair to each lane's clock pin, through the
# hand-placed pairs on its way
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MACRO)} {
    lappend lanes $inst
  }
}
set longest 0.0
foreach lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes] {
  set pin [$lane findITerm eng_clk]
  set point [pin_place $pin]
  set length 0.0
  set hops {}
  set driver [driver_of [$pin getNet]]
  while {$driver ne "" && [string match eng_clk_* [$driver getName]]} {
    set here [place_of $driver]
    set length [expr {$length + [distance $here $point]}]
    lappend hops [$driver getName]
    set point $here
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  puts $report [format "eng_trunk %s %.1f via %d cells" [$lane getName] $length [llength $hops]]
  set longest [expr {max($longest, $length)}]
}
puts $report [format "eng_trunk_longest %.1f" $longest]

# broadcast hops: each lane input of the broadcast from the register or
# cell that drives it
set longest 0.0
foreach lane $lanes {
  set worst 0.0
  foreach iterm [$lane getITerms] {
    if {![string match bc_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    set worst [expr {max($worst, [distance [place_of $driver] [pin_place $iterm]])}]
  }
  puts $report [format "broadcast_hop %s %.1f" [$lane getName] $worst]
  set longest [expr {max($longest, $worst)}]
}
puts $report [format "broadcast_hop_longest %.1f" $longest]

# write path, NRZ pins to write-symbol pins, by register stage
set stages {u_write_path.nrz_in* u_write_path.bits* u_write_path.code_lookup* u_write_path.code_out*}
set point [port_place nrz_data\[0\]]
set total 0.0
foreach stage $stages {
  set here [centroid $stage]
  set step [distance $point $here]
  set total [expr {$total + $step}]
  puts $report [format "nrz_path %s %.1f at %.1f %.1f" $stage $step {*}$here]
  set point $here
}
set step [distance $point [port_place wr_code\[0\]]]
set total [expr {$total + $step}]
puts $report [format "nrz_path wr_code %.1f" $step]
puts $report [format "nrz_path_total %.1f" $total]
close $report
