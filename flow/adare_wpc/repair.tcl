source flow/common/open.tcl
source flow/common/checks.tcl

# port buffers
# Every input and output that switches gets a buffer of its own beside its
# pin, which the repairs that follow keep.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch $port_buffers
puts "repair: [llength $port_buffers] port buffers"
detailed_placement

estimate_parasitics -placement
repair_design {*}$::repair_design_options
report_net -connections scan_en > $::env(REPORT_DIR)/scan_en_net.txt

# setup only; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns

global_connect
check_supplies

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
