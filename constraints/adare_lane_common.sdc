# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Each input is driven by the top's last repeater of a spine net, taken as a
# BUFx4. An output sees the first stretch of the top's wire (about 20 um at
# 0.17 fF/um) and the next repeater's input, 4 fF in all. The timing views
# are written with SKIP_PORT_DRIVERS set, because the view writer would count
# the clock port's driver into every arc, and at each corner from a cell of
# the slow library.
set inputs [get_ports {eng_rst_n bc_* cfg_* res_sel* scan_en scan_in*}]
set outputs [get_ports {res_data* res_done scan_out*}]
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports eng_clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 4 $outputs

# boundary budgets
# Every port is registered next to its pin, and the top's spine registers
# that face a lane lie up to 150 um away. The lane keeps 30% of the period
# from pin to flop and from flop to pin, and leaves 70% to the top (659 ps
# at 941 ps in capture and compute), counted from the mean clock arrival at the
# lane's port registers. The top must therefore deliver every lane input
# within 0.7 T of that arrival and no earlier than it, and capture every
# lane output with 0.7 T left before its own setup.
set outside_share [expr {0.7 * $eng_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival eng_clk]
set_input_delay {*}$outside -max $outside_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_share $outputs
set_output_delay {*}$outside -min 0 $outputs
