# The database is read alone. Sourcing setRC.tcl here would rewrite the
# layers' sheet resistances, which the grid solver takes from the database.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Tcl takes nan and inf for numbers, so powers and voltages must be plain
# decimals.
proc is_decimal {text} {
  return [regexp {^\d+(\.\d*)?([eE][-+]?\d+)?$} $text]
}

# power of each instance from the power run
set power_file $::env(INSTANCE_POWER)
set table [open $power_file]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$power_file: unexpected header '$header'"
}
set power [dict create]
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set watts [lindex $fields 5]
  if {[llength $fields] != 6 || ![is_decimal $watts]} {
    error "$power_file:$line_number: cannot read '$line'"
  }
  dict set power [lindex $fields 0] $watts
}
close $table

# blocks charged apart from the power run
# A master in BLOCK_POWER_W takes the given power in place of its row, and
# one in ADDED_POWER_W takes it on top of its row.
proc read_block_power {name} {
  set blocks [dict create]
  foreach pair [expr {[info exists ::env($name)] ? $::env($name) : ""}] {
    lassign [split $pair :] master watts
    if {![is_decimal $watts]} {
      error "$name: cannot read '$pair'"
    }
    dict set blocks $master $watts
  }
  return $blocks
}
set replaced [read_block_power BLOCK_POWER_W]
set added [read_block_power ADDED_POWER_W]

# instance power
set charged [dict create cells 0.0]
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $power $name]} {
    error "$power_file has no row for $name ($master)"
  }
  incr matched
  set watts [dict get $power $name]
  set group cells
  if {[dict exists $replaced $master]} {
    set watts [dict get $replaced $master]
    set group $master
  }
  if {[dict exists $added $master]} {
    set watts [expr {$watts + [dict get $added $master]}]
    set group $master
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  if {![dict exists $charged $group]} {
    dict set charged $group 0.0
  }
  dict set charged $group [expr {[dict get $charged $group] + $watts}]
}
if {$matched != [dict size $power]} {
  error "[expr {[dict size $power] - $matched}] rows of $power_file name no instance of the database"
}
foreach master [dict keys [dict merge $replaced $added]] {
  if {![dict exists $charged $master]} {
    error "the database has no instance of $master"
  }
}

set results {}
set total 0.0
dict for {group watts} $charged {
  lappend results [format "power_mw %s %.3f" $group [expr {1000 * $watts}]]
  set total [expr {$total + $watts}]
}
lappend results [format "power_mw total %.3f" [expr {1000 * $total}]]

# supply
set supply $::env(SUPPLY_V)
if {![is_decimal $supply] || $supply == 0} {
  error "SUPPLY_V: cannot read '$supply'"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# static drop on each net
# The solver feeds a net over its pins and falls back to a bump pattern
# when it has none. Sign-off feeds the nets over their pin shapes on the
# highest layer, so every pin shape must lie on one layer to compare.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the database has no net $net_name"
  }
  set layers {}
  set shapes 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$shapes == 0 || [llength $layers] != 1} {
    error "$net_name must be fed over pins on one layer, it has $shapes pin shapes on '$layers'"
  }

  set voltage_file $::env(REPORT_DIR)/ir_$net_name.csv
  file delete -force $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  set csv [open $voltage_file]
  gets $csv header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$voltage_file: unexpected header '$header'"
  }
  set worst -1.0
  set rows 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    if {[llength $fields] != 6 || ![is_decimal $volts]} {
      error "$voltage_file: cannot read '$line'"
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      lassign $fields where terminal layer x y
    }
  }
  close $csv
  if {$rows == 0} {
    error "$voltage_file holds no voltages"
  }
  lappend results [format "%s worst_drop_mv %.2f drop_pct %.2f at %s (%s, %s), fed over %d pin shapes on %s" \
    $net_name [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $where $x $y $shapes $layers]
}

set report [open $::env(REPORT_DIR)/ir.txt w]
puts $report [join $results \n]
close $report
