# scan capture: the cycle between two scan loads, with test_mode 1 and
# scan_en 0, in which every register takes its functional input on the
# scan clock that eng_clk carries. The clock and the boundary budgets are
# those of scan shift; that file leaves scan_en free in this mode.
source constraints/adare_lane_shift.sdc
