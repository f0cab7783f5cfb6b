# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
# The SoC drives every input, clocks included, through a mid-size buffer
# (BUFx4). An output sees about 20 um of wire at 0.17 fF/um and the input of
# the receiving buffer, 4 fF in all. The timing views are written with
# SKIP_PORT_DRIVERS set, since the view writer would count the driver into
# every arc.
if {![info exists ::env(SKIP_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
