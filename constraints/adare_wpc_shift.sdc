set_cmd_units -time ps -capacitance fF

# scan clock, carried by every tree
# scan_clk reaches the sys_clk and ch_clk trees through the root test muxes,
# and eng_clk through the third input of the glitch-free mux's combining
# gate, whose two functional inputs test_mode holds high.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# port clocks at the glitch-free mux
# The mux takes sys_clk and ch_clk ahead of the root test muxes and keeps
# running in scan test, so its own registers stay timed on the port clocks.
create_clock -name sys_clk -period 941 [get_ports sys_clk]
create_clock -name ch_clk -period 941 [get_ports ch_clk]

set_clock_uncertainty -setup 30 [get_clocks {scan_clk sys_clk}]
set_clock_uncertainty -setup 35 [get_clocks ch_clk]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk sys_clk ch_clk}]

# test controls
# test_mode is 1 in scan test, so every tree carries scan_clk
set_case_analysis 1 [get_ports test_mode]

# scan_en is 1 while shifting. Around the capture cycle between two loads,
# which the mode scan_capture times from this same file, it falls after the
# last shift edge and rises after the capture pulse within the tester's
# budget, so it stays free there: the capture cycle's paths and scan_en's own
# paths to every scan enable and clock-gate test enable are timed together.
# The flow leaves it free too, so that one mode there times and repairs all
# of them, and a clock gate whose test enable is held at 1 passes no rising
# edge in its timer.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "scan_capture"} {
  set_case_analysis 1 [get_ports scan_en]
}

source constraints/adare_wpc_common.sdc

# tester ports
# The tester drives and strobes every port on scan_clk, with 40% of the
# period (4 ns) outside on either side.
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {reg_req reg_we reg_addr reg_wdata nrz_data nrz_gate adc_sample adc_phase adc_valid scan_en scan_in}]
set outputs [get_ports {reg_ack reg_err reg_rdata reg_irq wr_trans wr_code wr_gate scan_out}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# asynchronous resets
# Both resets are asserted without a clock and released through
# synchronizers. The bound of one sys_clk period (941 ps) brings an
# assertion to every reset synchronizer and to the write-symbol gates within
# one cycle of the fastest clock. Neither edge has a hold relation to any
# clock: an assertion lasts many cycles, and a release is taken by the
# synchronizers' two stages.
set_max_delay -ignore_clock_latency 941 -from [get_ports {sys_rst_n ch_rst_n}]
set_false_path -hold -from [get_ports {sys_rst_n ch_rst_n}]

# The channel reset also forces wr_gate and wr_trans low through a gate after
# their output flops, a path from pin to pin. The tester's 4 ns output delay
# is added to the bound, which leaves this path 941 ps inside the block.
set_max_delay -ignore_clock_latency 4941 -from [get_ports ch_rst_n] -to [get_ports {wr_gate wr_trans}]

# clock crossings
# In scan test the register block runs on scan_clk and drives the mux's
# select and force registers on sys_clk, and the mux's two sides still talk
# to each other. test_mode keeps the mux off eng_clk and nothing it sends
# back is used before the resets that end scan test, so one period of the
# fastest clock (941 ps) bounds these paths as in the functional modes.
set_max_delay -ignore_clock_latency 941 -from [get_clocks scan_clk] -to [get_clocks {sys_clk ch_clk}]
set_max_delay -ignore_clock_latency 941 -from [get_clocks {sys_clk ch_clk}] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks sys_clk] -to [get_clocks ch_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks ch_clk] -to [get_clocks sys_clk]

# a crossing has no hold relation
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {sys_clk ch_clk}]
set_false_path -hold -from [get_clocks {sys_clk ch_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks ch_clk]
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks sys_clk]
