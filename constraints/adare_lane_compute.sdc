set_cmd_units -time ps -capacitance fF

set eng_period 941
create_clock -name eng_clk -period $eng_period [get_ports eng_clk]
set_clock_uncertainty -setup 30 [get_clocks eng_clk]
set_clock_uncertainty -hold 10 [get_clocks eng_clk]

# test controls
# test_mode is 0 while compute mode runs, so only the paths of this mode are timed
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 while compute mode runs. The flow leaves it free so that shift paths
# still get hold repair, and a clock gate whose test enable is held at 1
# passes no rising edge in its timer.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/adare_lane_common.sdc
