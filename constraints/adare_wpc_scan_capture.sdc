# scan capture: the cycle between two scan loads, with test_mode 1 and
# scan_en 0, in which every register takes its functional input on scan_clk.
# Every tree carries scan_clk here, so paths between the sys_clk, ch_clk and
# eng_clk registers, asynchronous in function, are paths of one clock and
# are timed as such, setup and hold. The clocks, the tester's port timing and
# the crossings to the glitch-free mux's own registers, which run on the port
# clocks, are those of scan shift, and that file leaves scan_en free here.
source constraints/adare_wpc_shift.sdc
