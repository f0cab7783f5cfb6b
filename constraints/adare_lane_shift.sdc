set_cmd_units -time ps -capacitance fF

set eng_period 10000
create_clock -name eng_clk -period $eng_period [get_ports eng_clk]
set_clock_uncertainty -setup 30 [get_clocks eng_clk]
set_clock_uncertainty -hold 10 [get_clocks eng_clk]

# test controls
# test_mode is held at 1 in scan test
set_case_analysis 1 [get_ports test_mode]

# scan_en is 1 while shifting and 0 in the capture cycle between two loads,
# which the mode scan_capture times from this same file. The flow leaves it
# free, so that one mode there times and repairs both the shift paths and the
# capture cycle's, and because a clock gate whose test enable is held at 1
# passes no rising edge in its timer.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$::env(SIGNOFF_MODE) eq "scan_capture"} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    set_case_analysis 1 [get_ports scan_en]
  }
}

source constraints/adare_lane_common.sdc
