set_cmd_units -time ps -capacitance fF

set eng_period 941
create_clock -name eng_clk -period $eng_period [get_ports eng_clk]
set_clock_uncertainty -setup 30 [get_clocks eng_clk]
set_clock_uncertainty -hold 10 [get_clocks eng_clk]

# test controls
# test_mode is held at 0 outside scan test
set_case_analysis 0 [get_ports test_mode]

# scan_en is held at 0 outside scan test. The flow leaves it free so that
# the shift paths get hold repair there.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/adare_lane_common.sdc
