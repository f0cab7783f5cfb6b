# The compute constraints with 830 ps of setup uncertainty on eng_clk, which
# no layout can meet at 941 ps. The flat timing check must refuse it.
source constraints/adare_wpc_compute.sdc
set_clock_uncertainty -setup 830 [get_clocks eng_clk]
