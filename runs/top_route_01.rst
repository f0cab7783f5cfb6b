Top routing 01: clock trees, repair, routing and GDS
===================================================

The placed top of *Top placement 03* taken through the clock trees, repair
at both corners in every mode, global and detailed routing, fill and the
GDS merge, by the flow of commit a5cb927 (``make route-top report-route-top
clock-report-top gds-top``), with the routed lane's views of commit
22b8738. The log check ran with the rules of commit feefc93, and with the
lane views' scan outputs refused (see Checks).

Clock trees
-----------

The trees follow the plan's structure. Each inverter pair is a CKINVDCx8
into a CKINVDCx16, placed by the flow; 16 pairs in all.

- ``sys_clk`` and ``ch_clk`` reach the glitch-free mux and the root test
  muxes from a pair beside each pin, and ``scan_clk`` the test muxes.
- ``sys_clk``: a root pair after the root test mux, one repeater pair on
  the spine's axis and a tap pair beside the register block at the west
  end, with the tree builder's tree below it (208 registers).
- ``ch_clk``: a root pair after the root test mux and the tree builder's
  tree over its 303 registers, from the ADC flops at the east edge to the
  formatter's at the west.
- ``eng_clk``: a pair at the mux output; two pairs beside it for the
  accumulator side (capture, its macros and the broadcast's read launch,
  1,121 sinks, and the end registers of chains 18 and 19); the trunk along
  the axis to the middle of the array, whose pair drives one pair at each
  lane column for the column's two clock pins; the rest of the top on a tap
  beside the middle pair (416 sinks).
- The SRAM clock pins (25 fF each) leave the tree before it is built and
  each macro gets a BUFx12f beside its pins, hung on the net that drives the
  leaf of its own bank's registers (the results macros one level higher).

Four faults were found and mended on the way:

- The tree builder built the trees behind the clock gates apart from the
  taps' trees, and the gated registers came 80 to 100 ps late. The gated
  trees are now built first, and the taps' trees balance against them.
- A macro's clock pins hung straight on a leaf slowed its registers by
  100 ps; the macro buffers above cure it.
- ``scan_en`` carries an input delay from each clock with ``-add_delay``,
  and every clock's delay was timed to the registers of every other, so
  that repair chased a window that no tree could meet (-272 ps, 402 ns of
  TNS). The flow now keeps only each clock's own hold checks on it; sign-off
  holds ``scan_en`` constant in every mode.
- The capture mode's hold cells on the input stage's paths to the
  accumulator side fell on segments that compute mode bounds by 941 ps, and
  cost 50 ps of setup on the global routes. Setup is repaired with 40 ps in
  hand after the tree.

Arrival from the clock's port, nominal (derates at 1.0), on the extracted
routes (``make clock-report-top``). Lanes count their own insertion from
their view's clock tree path (111 to 132 ps at SS, 65 to 77 ps at FF).

.. list-table::
   :header-rows: 1

   * - Tree, group
     - SS compute (ps)
     - SS capture (ps)
     - FF compute (ps)
     - Target or limit (SS)
   * - mux input, ``sys_clk`` / ``ch_clk`` side
     - 53.4 / 46.1
     - 53.4 / 46.1
     - 34.0 / 27.1
     - about 30
   * - ``sys_clk`` tree
     - 312.7 to 321.2
     - same
     - 199.5 to 206.1
     - 350 insertion, 80 skew
   * - ``ch_clk`` tree
     - 313.0 to 335.0
     - same
     - 184.8 to 207.0
     - 350 insertion, 80 skew
   * - ``ch_clk`` capture input flops
     - 316.0 to 320.9
     - 316.0 to 320.9
     - 190.4 to 192.0
     -
   * - ``eng_clk`` accumulator side
     - 388.6 to 419.1
     - 368.6 to 399.0
     - 219.7 to 239.1
     - 310 from the mux input
   * - ``eng_clk`` rest of the top
     - 440.6 to 468.0
     - 420.5 to 447.9
     - 261.8 to 285.2
     - 380 from the mux input
   * - ``eng_clk`` lane registers
     - 472.6 to 484.2
     - 452.6 to 464.2
     - 285.5 to 297.3
     - 380 from the mux input

At SS the ``sys_clk`` tree spreads 8.5 ps and ends at 321.2 ps, the
``ch_clk`` tree 22.0 ps and 335.0 ps. Every ``eng_clk`` sink lands within
95.6 ps (compute) and 95.6 ps (capture), the latest 430.8 ps after the mux's
``sys_clk`` input and 418.1 ps after its ``ch_clk`` input (limit 595 ps).
In capture mode the accumulator side is 47.7 to 83.0 ps after the input
flops, their means 60.5 ps apart: the widest pair is 3 ps over the limit of
80 ps. The accumulator side stands 335 to 366 ps after the ``sys_clk`` mux
input, against the plan's 310, and the lanes' registers 419 to 431 ps,
against 380. With the derates the groups widen by 5% each way
(``build/adare_wpc/reports/clocks_*.txt``): the late ``sys_clk`` and
``ch_clk`` arrivals reach 337.3 and 351.7 ps.

An earlier build of the same flow, before the ``scan_clk`` pair, put the
``ch_clk`` tree 8 ps later and the capture pair at 44 to 75 ps; the tree
builder's results move by that much between builds.

Timing by stage
---------------

Worst slack in ps, compute and capture at SS (setup) and FF (hold), placement
estimates up to the tree, global routes, then extracted routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Compute setup
     - Compute hold
     - Capture setup
     - Capture hold
     - Shift setup
     - Shift hold
   * - tree, repaired
     - +6.7
     - +5.9
     - +55.7
     - +5.9
     - +134.7
     - +5.9
   * - global routes, before repair
     - -46.5
     - -1.8
     - +28.1
     - -27.6
     - +55.6
     - -34.0
   * - global routes, repaired
     - +16.1
     - +5.1
     - +20.5
     - +5.1
     - +16.1
     - +5.1
   * - routed, repaired and filled
     - +14.4
     - +8.4
     - +31.5
     - +8.4
     - +31.2
     - +8.4

Total negative slack is 0 at every corner and mode at the end. The tree
stage added 3,586 hold buffers, mostly ahead of the SRAMs' write pins (50
ps of hold in their view) and on paths from the accumulator side to later
registers; 5,062 stand in the routed top (420.6 um2), 1,174 of them ahead of
the accumulator macros' write data, 1,506 ahead of register inputs and
852 on the scan paths.

Routing
-------

The global route (M2 to M7, capacity cut by 30% on M2, 20% on M3 and M4,
10% above) left 42 gcell edges one or two tracks over the cut capacity and
none over the real track count::

    [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
    Total          2476870        450456           18.19%             4 /  3 / 44

Detailed routing converged to no violation, routed repair kept one round,
and the checker found none after fill; ``check_wiring`` found no fault.
Wire length is 244,941 um by sign-off's count.

GDS
---

``flow/adare_wpc/merge_gds.py`` streams the final DEF with the kit's cells,
copies the lane's own GDS into the lane cell (163,243 instances of 83
cells; its kit cells become the top's, its via cells keep the lane's
name), and leaves the two SRAMs as empty black boxes. Every component and
via of the DEF is an instance of the stream (337,459).

Checks
------

The log check refuses two lines in every stage, which this run let pass by
hand: the lane views give ``scan_out[1:0]`` no timing group, and the top's
``scan_out[15:0]`` are then unconstrained endpoints in every mode. The
views are written from the lane's compute constraints, where ``test_mode``
is 0 and the AND gate that the lane's scan outputs now pass is constant.

``make check-top`` passes every item on the placed DEF. On the final DEF
the floorplan check first failed the four top chains, since it walked the
clock back through buffers and ``INV`` cells but not the ``CKINVDC`` pairs;
it now takes those too and finds every chain on its tree. It still fails
utilization there (0.576, see *Top placement 03*). Its new items were seen
to fail on bad settings: the arrangement of A1 (macros 6 and 7 R0, not MY)
and a 10 um least bank channel (every macro under it).

Not checked here: the flat timing of both levels, the duty cycle of
``eng_clk`` at the lanes (the switch simulation), and the scan shift of the
routed netlist; the project's own scripts do those.
