Repair trace 01: repair cells of the release-1.0 layouts
========================================================

The release-1.0 layouts of both levels (commit dff4d34, the databases of
``make signoff``) carry 8,939 repair cells at the top and 1,509 in the lane.
``make trace-repairs`` (``flow/trace.mk``) traced every one of them in the
stage databases by path, with ``scripts/trace_repairs.tcl`` run by the
layout tool in the same sessions as the stages and ``scripts/trace_repairs.py``
for the tables. A cell counts from the first stage database that holds its
name, and its kind is its name prefix. Each cell is traced back through
buffers of the repairs to the original driver and forward to the original
sinks. The driver's worst setup slack (hold slack for hold cells) was read
in the stage's input database with the stage's parasitics, and again in the
final database with extracted wires. The run took 45 s on four sessions of
one thread each (2.5 GB at most). The full tables are in
``build/trace/LEVEL/tables.txt`` with one CSV each.

Counts
------

The counts of the routed layouts are as stated for release 1.0. The top holds
4,703 rebuffers (409.5 um2, 764 of them HB cells) and 3,261 hold cells
(226.8 um2), and the lane 699 rebuffers and 489 hold cells. Of the top's
rebuffers, 2,391 date from global placement, which inserted 3,018, and
2,312 from the tree stage, which inserted 2,315 and removed 498 older ones,
by the names that each stage database holds (the net gain of about 1,817
is not the number inserted there).

==============  ===============================  ==========  =====  ========  ========
Stage (top)     Command                          Prefix      Cells  Area um2  HB cells
==============  ===============================  ==========  =====  ========  ========
3_global_place  global_placement -timing_driven  rebuffer    2,391  212.5     209
4_repair        buffer_ports                     input       85     6.2       0
4_repair        buffer_ports                     output      80     5.8       0
4_repair        repair_design                    load_slew   170    15.2      17
4_repair        repair_design                    max_length  132    13.3      12
4_repair        repair_design                    tie         48     2.1       0
4_repair        repair_timing -setup             remap       139    15.4      0
6_cts           repair_timing -setup             rebuffer    2,312  196.9     555
6_cts           repair_timing -setup             remap       266    27.1      0
6_cts           repair_timing -setup             load_slew   6      0.5       0
6_cts           repair_timing -hold              hold        1,694  133.2     1,570
7_global_route  repair_timing -setup             remap       40     3.9       0
7_global_route  repair_timing -hold              hold        1,216  73.2      1,162
final           repair on the routes             hold        351    20.5      349
final           repair on the routes             load_slew   1      0.1       1
==============  ===============================  ==========  =====  ========  ========

Two prefixes are not buffers of the repairs. The ``remap`` cells (445 at the
top, 161 in the lane) are logic that the setup repair rebuilt, and the
``tie`` cells are copies of tie cells that the design repair made for loads
that were too far. The scan stitching after global placement adds
``scan_out_buffer`` and ``scan_out_gate`` (four each at the top, two each in
the lane). The clock trees' own cells (387 at the top, 41 in the lane) are
left out.

==============  ====================  ========  =====  ========
Stage (lane)    Command               Prefix    Cells  Area um2
==============  ====================  ========  =====  ========
3_global_place  global_placement      rebuffer  482    37.4
6_cts           buffer_ports          input     115    10.1
6_cts           buffer_ports          output    41     3.0
6_cts           repair_timing -setup  rebuffer  217    22.7
6_cts           repair_timing -setup  remap     161    13.9
6_cts           repair_timing -hold   hold      390    34.6
7_global_route  repair_timing -hold   hold      99     7.2
==============  ====================  ========  =====  ========

Setup repair
------------

No setup cell sits on a path that is tight after routing. Every rebuffer of
the top whose driver is timed keeps more than 40 ps of setup slack through
that driver on the extracted routes (median 339.7 ps), and every rebuffer of
the lane more than 20 ps (median 28.2 ps). The other 363 top rebuffers sit
on ``scan_en`` (350) and ``test_mode`` (13), whose setup is not timed.

==============  ======  ========  ========  ========  ===========  ===========
Top rebuffers   Cells   > 40 ps   10-20 ps  < 10 ps   Median       Median
                                                      after (ps)   before (ps)
==============  ======  ========  ========  ========  ===========  ===========
3_global_place  2,391   2,220     0         0         335.0        not read
6_cts           2,312   2,120     0         0         345.9        427.7
==============  ======  ========  ========  ========  ===========  ===========

The setup repair after the tree started from three failing endpoints (its
log reads a worst setup slack of +26.3 ps against the 40 ps margin), yet
it resized 6,066 cells, removed 1,129 buffers and inserted 3,028, most of
them on paths that met, as the slack before repair shows. The drivers of
its rebuffers had a median of 427.7 ps and at worst 68.3 ps on the placed
database (2,036 of the 2,312 drivers were there to be read). Global placement's buffers, which the later stages keep, follow
the same pattern. The cells follow net length, not slack. 3,613 of the
4,703 rebuffers sit on chains longer than 50 um, where M6 and M7 carry about
half the routed length:

=========  =====  =====  =====  =====  ===============
Length um  Cells  Setup  Hold   Other  Dominant layers
=========  =====  =====  =====  =====  ===============
< 20       2,915  433    2,094  388    M3, M2
20-50      1,506  657    719    130    M5, M4
50-100     1,982  1,434  354    194    M7, M6
100-200    799    655    69     75     M7, M6
> 200      1,737  1,524  25     188    M4, M7
=========  =====  =====  =====  =====  ===============

The likely cause is the whole-design sizing and buffering of the setup
repair, not the failing paths. A setup repair after the tree that changes
only the cells of failing paths would be expected to save most of the
tree stage's 2,312 rebuffers (196.9 um2). This was not tried.

Hold repair
-----------

The endpoint groups of *Hold repair 01* come out as follows. A pin that
ends its own worst hold path takes its group directly. Every other pin
fed by a hold cell is counted under "others" and split by the end that its
worst hold path reaches through logic and by the branches of the trees that
launch and capture it. The last columns give the capture clock's arrival
minus the launch clock's at the registers' clock pins, at FF in the path's
own scene (median over the group's pins). For paths from ports the launch
is the port's arrival.

===============================================  ==========  ==============================  ==========
Endpoint group                                   Hold cells  Launch to capture branch        Capture -
                                                                                             launch ps
===============================================  ==========  ==============================  ==========
SRAM write data                                  516.5       eng_clk_acc_3 to eng_clk_acc_3  37.1
SRAM write address                               3.0         eng_clk_acc_3 to eng_clk_acc_3  40.1
SRAM write mask and enable                       60.0        eng_clk_acc_3 to eng_clk_acc_3  36.1
``u_regs`` (D)                                   264.0       port to sys_clk_tap             33.4
``u_eng_target`` (D)                             123.0       sys_clk_tap to eng_clk_rest     73.9
``u_capture.stage_*`` (D)                        58.0        ch_clk_root to eng_clk_acc_3    41.3
``u_broadcast.lane_*`` (D)                       225.0       eng_clk_acc_3 to eng_clk_rest   50.5
``u_broadcast.lane_*`` (SI)                      135.0       eng_clk_rest to eng_clk_rest    37.5
``u_capture.g_bank`` (SI)                        171.0       eng_clk_acc_3 to eng_clk_acc_3  27.5
``u_capture.in_*`` (D)                           129.0       port to ch_clk_root             34.1
``u_results`` (SI)                               89.2        eng_clk_rest to eng_clk_rest    34.9
lane input pins                                  63.1        port to eng_clk_lanes_1         -8.9
output ports                                     73.0        ch_clk_root to port
others, in all                                   1,351.2
others: through logic to SRAM write data         370.0       eng_clk_acc_3 to eng_clk_acc_3  36.5
others: through logic to SRAM write address      167.0       eng_clk_acc_3 to eng_clk_acc_3  37.2
others: through logic to SRAM write mask         110.2       eng_clk_acc_3 to eng_clk_acc_3  36.3
and enable
others: ``u_capture`` (SI)                       92.0        eng_clk_acc_3 to eng_clk_acc_3  28.2
others: ``u_write_path`` (SI)                    70.0        ch_clk_root to ch_clk_root      31.1
others: ``u_eng_target`` (SI)                    55.5        eng_clk_rest to eng_clk_rest    32.3
others: ``u_regs`` (SI)                          51.0        sys_clk_tap to sys_clk_tap      37.4
others: ``u_broadcast`` (SI)                     47.5        eng_clk_rest to eng_clk_rest    34.3
others: ``u_ch_target`` (SI) and (D)             64.0        ch_clk_root to ch_clk_root      33.7
others: ``u_capture.g_bank[0..7]`` (D)           118.1       eng_clk_acc_3 to eng_clk_acc_3  26.2-27.4
others: 51 smaller groups                        205.9
total                                            3,261.0
===============================================  ==========  ==============================  ==========

The groups that the record named match its top-route-02 column to within a
few cells, except the SRAM groups. The largest real group of the others is
the accumulator side itself. 1,226.7 hold cells, 38% of all, sit on paths
from the bank registers into the accumulator macros' write pins, directly
or through the banks' logic, and both ends hang on the same early branch,
where the macros' clock pins see their clock 36 to 40 ps after the
registers that launch into them. The macros' clock buffers hang a level
above the registers' leaves and drive 25 fF pins, which likely accounts for
it, with the hold times of the macros' typical-only view. The other groups
are the differences that the record named (the rest tap 50.5 ps after the
accumulator side and 73.9 ps after the ``sys_clk`` tap) and scan paths
within one branch, at 27 to 38 ps.

Most hold cells went onto drivers that met hold before the repair, as far
as the stages' input databases show:

==============  =====  ===================  ===========  ===========  ==========
Hold cells      Cells  Before: worst,       Negative     After:       After:
(top)                  median (ps)          before       worst (ps)   median (ps)
==============  =====  ===================  ===========  ===========  ==========
6_cts           1,694  -16.8, +15.3         189          12.6         31.6
7_global_route  1,216  -12.4, +14.3         85           12.6         32.5
final           351    +7.0, +14.3          0            12.9         25.2
==============  =====  ===================  ===========  ===========  ==========

The tree stage's input has ideal clocks, so its figures say little. The
global-route stage put 1,216 cells onto chains of which only 85 cells'
drivers failed on the global routes, and the routed stage put 351 onto
drivers that held at least 7.0 ps on the global routes. Every hold cell now
sits on a driver with at least 12.6 ps.

In the lane, 282.4 of the 489 hold cells sit on paths from input ports into
the boundary registers, on two of the four branches of the tree, with the
capture clock 11 to 14 ps after the port's arrival. The rest are scan paths
between regressors, 11 to 17 ps apart. The tree stage's 390 hold cells went
onto drivers with a median of -11.4 ps even with ideal clocks (275
negative), which points at the ports' minimum input delay rather than the
tree. The lane has no HB cells, which its
flow doesn't allow.

Not traced
----------

* The 2,399 cells of global placement (top) and 486 (lane) have no slack
  before repair, since there was no placement before them.
* A slack before repair is missing where the driver did not exist in the
  stage's input database, because the same stage created it: 199 cells at
  4_repair, 355 at 6_cts and 40 at 7_global_route (mostly the ``remap``
  cells themselves), and 161 in the lane at 6_cts.
* The tree stage's input has no tree, so its slacks before repair use ideal
  clocks and are not what its repairs saw after building the tree. No
  database holds the tree before repair.
* The global routes of 7_global_route and final were routed again in the
  trace sessions. They were not compared with the stages' own routes.
* Slacks are the worst through each chain's driver, which may belong to
  another sink of that driver than the one repaired. The hold groups take
  the worst hold path through each pin alone.
* The record's method for "others" is not written down, so its 1,739 and
  this run's 1,351.2 are not compared further.
* Units of unnamed logic cells are those of the worst path's startpoint or
  endpoint. The lane's own boundary registers count as ``adare_lane own``.
* ``runs/runs.csv`` was not updated.
