Own checks 03: every own script passes on one layout
====================================================

The project's own scripts ran on the lane of lane-route-02 and the top of
top-route-02 (closure branch at commit 159b2ea: the mux without its engine
test mux, the ``-combinational`` ``eng_clk``, the accumulator side four pairs
deep, hold repair with the kit's hold buffers, gated top scan outputs and the
flat run on the top's resolved constraints). All eight passed.

================================  =================  =================  ===============
Figure                            Own checks 02      Own checks 03      Limit
================================  =================  =================  ===============
flat setup, worst at SS           -64.7 ps           +29.0 ps           0
                                  (compute)          (compute)
flat hold, worst at FF            +5.0 ps            +7.9 ps            0
``eng_clk`` skew, SS, TT, FF      110.7, 94.8,       79.6, 61.1,        100 ps
                                  87.4 ps            55.7 ps
``eng_clk`` insertion at SS       576.1 ps           381.2 ps           595 ps
(capture)
``sys_clk`` insertion at SS       337.3 ps           317.8 ps           350 ps
``ch_clk`` insertion at SS        351.7 ps           333.6 ps           350 ps
capture skew, SS, TT, FF          213.9, 140.7,      61.4, 46.1,        80 ps
                                  100.5 ps           39.5 ps
shortest ``eng_clk`` phase,       465, 458, 454 ps   464, 462, 458 ps   450 ps
SS, TT, FF
top utilization                   0.576              0.562              0.50 to 0.57
lane utilization                  0.646              0.646              0.58 to 0.65
SLVT share                        0.00%              0.00% of 108,543   28%
                                                     cells
================================  =================  =================  ===============

Scan shift passed through all 20 chains of the top and both chains of the
lane in 883 cycles, the four-state reset simulation passed in all eight
runs (RTL and synthesized netlists, four ``ch_clk`` cases), and the NRZ
latency was four ``ch_clk`` cycles in every one of 398 cycles.

The own checks 02 figures were taken with the old ``eng_clk`` definition,
whose late latency ran through a mux register (*Clock structure 01*), so
its capture skew and ``eng_clk`` insertion are not comparable line by line.

``make own-checks-bad`` on the same layouts refused all eight bad inputs, each
with its expected line (8 passed, 0 failed). The top's own sign-off of the
same layout passed 29 checks (top-signoff-03).

The switch simulations report the cell models' timing-check violations
without judging them: 3,455 at SS, against 1,575 in own checks 02. Of the
2,384 that the SS listing keeps, 1,978 fall in the first 20 ns (resets and
start-up) and 36 after the first switch, on synchronizer first stages and
the register port's read data. At TT and FF 88 and 89 fall after the first
switch, most of them setup checks of the capture's stage registers, which
take the ``ch_clk`` input flops, and of the bridge's ``eng_clk`` side. Whether
each of these lies in a phase where the path is a crossing was not traced.
