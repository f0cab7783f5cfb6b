set_cmd_units -time ps -capacitance fF

# port clocks
create_clock -name sys_clk -period 941 [get_ports sys_clk]
create_clock -name ch_clk -period 941 [get_ports ch_clk]

# engine clock, from ch_clk at the glitch-free mux
# The clock passes the mux through its clock gate, the A input of the clear
# gate and the B input of the combining NAND3, whose output is eng_clk. The
# other inputs on that path come from test_mode and from the mux's own
# registers, which change only while the mux switches, so the clock's
# latency is traced through gates alone (-combinational) and not through
# those registers' clock-to-output.
create_generated_clock -name eng_clk -source [get_ports ch_clk] -combinational \
  [get_pins u_clock_ctrl.u_eng_mux.u_combine/Y]

set_clock_uncertainty -setup 30 [get_clocks {sys_clk eng_clk}]
set_clock_uncertainty -setup 35 [get_clocks ch_clk]
set_clock_uncertainty -hold 10 [get_clocks {sys_clk ch_clk eng_clk}]

# test controls
# test_mode is 0 outside scan test, so the root test muxes and the mux's
# combining gate pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# scan_clk is held low outside scan test, where test_mode already closes
# every gate that it meets
set_case_analysis 0 [get_ports scan_clk]

# scan_en is 0 outside scan test. The flow leaves it free so that the shift
# paths get hold repair there.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# clock selection
# The engine runs from ch_clk in this mode, so the mux's sys_clk gate is shut.
# The ch_clk gate's enable stays free, because the timer passes no rising
# edge through a clock gate whose enable is held at 1. The switch between
# the modes is left to the switch simulation.
set_case_analysis 0 [get_pins u_clock_ctrl.u_eng_mux.u_gate_sys.u_icg/ENA]

source constraints/adare_wpc_common.sdc

# register port
set outside [at_mean_arrival sys_clk]
set inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set outputs [get_ports {reg_ack reg_err reg_rdata reg_irq}]
set_input_delay {*}$outside -max 520 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 520 $outputs
set_output_delay {*}$outside -min 0 $outputs

# formatter, ADC and write symbols
set outside [at_mean_arrival ch_clk]
set_input_delay {*}$outside -max 650 [get_ports {nrz_data nrz_gate}]
set_input_delay {*}$outside -max 470 [get_ports {adc_sample adc_phase adc_valid}]
set_input_delay {*}$outside -min 0 [get_ports {nrz_data nrz_gate adc_sample adc_phase adc_valid}]
set_output_delay {*}$outside -max 590 [get_ports {wr_trans wr_code wr_gate}]
set_output_delay {*}$outside -min 0 [get_ports {wr_trans wr_code wr_gate}]

# scan chains
# Outside shift each chain's ports follow the clock of its flops (chain 16
# sys_clk, 17 ch_clk, the lanes' and 18 and 19 eng_clk), with 40% of that
# period outside. scan_out[19:16] leave through an AND gate with test_mode,
# so they are 0 here and their output delays time nothing. scan_en, free in
# the flow, reaches every domain. As for every port, the budgets count from
# the mean arrival over this level's own registers, with the lanes behind
# their timing views, so a flat run takes these constraints as the top
# resolves them rather than from the lanes' registers too.
set chains(sys_clk) {16}
set chains(ch_clk) {17}
set chains(eng_clk) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19}
foreach {clock period} {sys_clk 941 ch_clk 941 eng_clk 941} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * $period}]
  set inputs [get_ports [lmap chain $chains($clock) {format {scan_in[%d]} $chain}]]
  set outputs [get_ports [lmap chain $chains($clock) {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
  set_input_delay {*}$outside -max $budget -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}

# asynchronous resets
# Both resets are asserted without a clock and released through
# synchronizers. The bound of 941 ps brings an assertion to every reset
# synchronizer and to the write-symbol gates within one cycle of either port
# clock at its fastest. Neither edge has a hold relation to any clock: an
# assertion lasts many cycles, and a release is taken by the synchronizers'
# two stages.
set_max_delay -ignore_clock_latency 941 -from [get_ports {sys_rst_n ch_rst_n}]
set_false_path -hold -from [get_ports {sys_rst_n ch_rst_n}]

# clock crossings
# sys_clk and ch_clk are unrelated, and eng_clk runs from ch_clk here, so
# every path between sys_clk and the other two crosses. Each ends in a
# synchronizer, in data that a handshake holds until its request has passed
# two stages of the receiving clock, or in the clear of the mux's ch_clk
# side, whose stages hold zeros when it is released. One period of either
# clock at its fastest (941 ps) keeps such data ahead of its request. Each
# crossing is listed for sign-off's crossing check, which fails on any other.
set_max_delay -ignore_clock_latency 941 -from [get_clocks sys_clk] -to [get_clocks {ch_clk eng_clk}]
set_max_delay -ignore_clock_latency 941 -from [get_clocks {ch_clk eng_clk}] -to [get_clocks sys_clk]

# a crossing has no hold relation
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks {ch_clk eng_clk}]
set_false_path -hold -from [get_clocks {ch_clk eng_clk}] -to [get_clocks sys_clk]
