source flow/common/open.tcl

# static drop estimate
# The lanes' views carry no power and the SRAMs' a typical one, so each
# block is given the power that its setting names. The top's own cells take
# their power from the placement at the set input activity. Sources lie on
# the M7 straps, which are the design's supply pins.
estimate_parasitics -placement
set_power_activity -input -activity $::env(INPUT_ACTIVITY)

foreach pair $::env(BLOCK_POWER_W) {
  lassign [split $pair :] master power
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0

set report [open $::env(REPORT_DIR)/ir.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORT_DIR)/ir_$net.csv
  set worst 0.0
  set file [open $::env(REPORT_DIR)/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $::env(SUPPLY_V) - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts $report [format "%s worst_drop_mv %.2f drop_pct %.2f" $net [expr {1000 * $worst}] [expr {100 * $worst / $::env(SUPPLY_V)}]]
}
close $report
