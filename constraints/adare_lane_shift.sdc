set_cmd_units -time ps -capacitance fF

set eng_period 10000
create_clock -name eng_clk -period $eng_period [get_ports eng_clk]
set_clock_uncertainty -setup 30 [get_clocks eng_clk]
set_clock_uncertainty -hold 10 [get_clocks eng_clk]

# test controls
# test_mode is held at 1 in scan test
set_case_analysis 1 [get_ports test_mode]

# scan_en is 1 while shifting. Around the capture cycle between two loads,
# which the mode scan_capture times from this same file, it falls and rises
# within the boundary budget, so it stays free there and its own paths are
# timed with the capture cycle's. The flow leaves it free too, and a clock
# gate whose test enable is held at 1 passes no rising edge in its timer.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "scan_capture"} {
  set_case_analysis 1 [get_ports scan_en]
}

source constraints/adare_lane_common.sdc
