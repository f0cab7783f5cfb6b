# usage: MODE=.. CORNER=slow|fast LIBS=.. INPUT_DB=.. SPEF=.. SDC_PATTERN=.. LAYOUT_HOOKS=..
#   REPORT=.. with the layout tool, as make path-classes-top runs it
# Worst slack of each class of paths in one mode at one corner, setup at the
# slow corner and hold at the fast one, timed as the routed report times
# them: one corner a session, constraints as sign-off reads them, and the
# parasitics that sign-off extracts.

set mode $::env(MODE)
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_DB)
source $::env(LAYOUT_HOOKS)
read_spef -corner $corner $::env(SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [string map [list MODE $mode] $::env(SDC_PATTERN)]
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# class: name, then the option and the objects that select its paths
set classes {
  {nrz_inputs -from {get_ports nrz_*}}
  {adc_inputs -from {get_ports adc_*}}
  {register_port_inputs -from {get_ports {reg_addr* reg_req reg_we reg_wdata*}}}
  {register_port_outputs -to {get_ports {reg_ack reg_err reg_irq reg_rdata*}}}
  {write_symbol_outputs -to {get_ports wr_*}}
  {channel_reset -from {get_ports ch_rst_n}}
  {write_path -from {get_cells u_write_path.*}}
  {capture_inputs -from {get_cells u_capture.in_*}}
  {accumulator_macros -from {get_cells u_capture.u_acc_ram*.u_macro}}
  {into_accumulator_macros -to {get_cells u_capture.u_acc_ram*.u_macro}}
  {results_macros -from {get_cells u_results.u_res_ram*.u_macro}}
  {into_lanes -to {get_cells u_lane*}}
  {from_lanes -from {get_cells u_lane*}}
  {engine_mux -to {get_cells u_clock_ctrl.u_eng_mux.*}}
  {register_block -to {get_cells u_regs.*}}
  {bridge_channel_side -to {get_cells u_ch_target.*}}
  {scan_inputs -from {get_ports scan_in*}}
  {scan_outputs -to {get_ports scan_out*}}
}
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(REPORT) w]
puts $report "mode $mode corner $corner check [expr {$delay eq "max" ? "setup" : "hold"}]"
foreach class $classes {
  lassign $class name option command
  set objects [eval $command]
  if {[llength $objects] == 0} {
    error "class $name selects nothing"
  }
  set ends [find_timing_paths $option $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $report [format "class %-24s untimed" $name]
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set pin [get_full_name [get_property $end endpoint]]
  puts $report [format "class %-24s %8.1f  %s" $name $slack $pin]
}
puts $report [format "class %-24s %8.1f" all [sta::worst_slack -$delay]]
close $report
