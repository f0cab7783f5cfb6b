Power 03
========

Release 3.0's sign-off (release-3.0, the clean build of commit 6835570)
reads 84.945 mW for the top and 6.844 mW for the lane, both on the
compute-mode workload at TT with ``ch_clk`` at 941 ps. Three records that
the release did not run were taken on the same layouts: the top's power in
the capture test at 941 ps, the power breakdown of both levels, and the
repair-cell trace of both levels. Every target below ran at commit 1539833
with ``THREADS=3``, in a copy of the release's build folder whose final
DEFs have the SHA-256 ``cbe002231ca3933d...`` (top) and
``20f5b765c52efa56...`` (lane). No layout, constraint or limit was changed.

.. code-block:: text

   make power-capture-top power-capture-bad
   make power-breakdown-top power-breakdown-lane power-breakdown-capture-top power-breakdown-bad
   make TRACE_JOBS=3 trace-repairs

Capture-mode power
------------------

The top's sign-off configuration now holds the power workload as the
variable ``workload``, by default ``test=workload +ch_period_ps=941``, the
run that the release signed off (commit 83b23d5). A second configuration
that includes the first can't replace the value, since sign-off refuses a
key that an included file already sets:

.. code-block:: text

   SIGNOFF ERROR: ...: power.workload is already set, to another value, by an included file

``make power-capture-top`` runs sign-off's power check alone on the
release's top, with the locked testbench's capture test run through the
workload wrapper at a ``ch_clk`` period of 941 ps:

.. code-block:: text

   signoff run -j 3 signoff/adare_wpc.toml -D design=design.json \
     -D "workload=test=capture +ch_period_ps=941" --only power --out build/power_capture/adare_wpc

``scripts/power_run.py`` then reads the run's report, fails unless the
power check passed on exactly that run, and sets its figures beside the
release's sign-off report. The power check took 124 s. The bench passed
after 101,242 ns, with ``sys_clk`` and ``ch_clk`` at 941 ps and
``eng_clk`` on ``ch_clk``:

.. code-block:: text

   SIGNOFF PARTIAL adare_wpc (not signed off): 1 passed; not run: lock, design, bench, ...
   pass annotated: 100 % (at least 95), of 47331 pins
   pass period/sys_clk: the workload test=capture +ch_period_ps=941 runs sys_clk at 0.941 ns, and the mode compute signs it off at 0.941 ns
   pass period/ch_clk: the workload test=capture +ch_period_ps=941 runs ch_clk at 0.942 ns, and the mode compute signs it off at 0.941 ns
   note: each adare_lane counts with the 6.844 mW of its own run
   PASS power run: 85.3133 mW on 'test=capture +ch_period_ps=941'

===================================  ===========  ============  ========
Top at TT, mW                        Compute      Capture test  Change
                                     (sign-off)
===================================  ===========  ============  ========
``power_mw``                         84.945       85.313        +0.368
ten SRAMs, with ``power.macro_mw``   24.142       25.338        +1.196
eight lanes, at their own run        54.753       54.753        0
other cells                          6.050        5.222         -0.827
of which clock                       2.493        2.222         -0.271
of which sequential                  2.520        2.251         -0.269
of which combinational               1.037        0.749         -0.288
workload length, ns                  60,987       101,242
workload energy, nJ                  5,180.5      8,637.3
===================================  ===========  ============  ========

The capture test costs 0.37 mW more than the compute workload. The SRAMs
account for all of it and more. The capture's read-modify-write clocks the
accumulator macros' write ports on 13.7 to 13.9% of the ``eng_clk`` cycles,
against 1.1% in the compute workload, and their read ports on 8.1%
against 10.2%. The results macros stay idle (0.06% on one, none on the
other). The top's own cells take 0.83 mW less, because the broadcast and
results units are idle. Without the lanes the top reads 30.192 mW in
compute and 30.560 mW in capture.

``make power-breakdown-capture-top`` split the capture run by class with
the script of *Power 02*. It adds up to sign-off's 85.3133 mW, and the
table is ``runs/power_03_capture_top.tsv``.

=====================================  ========  ============
Top, by class, mW                      Compute   Capture test
=====================================  ========  ============
SRAM clock pins, accumulator ``rclk``  2.329     1.850
SRAM clock pins, accumulator ``wclk``  0.248     3.159
SRAM clock pins, results ``clk``       1.176     0.002
SRAM other pins, read data, leakage    1.389     1.327
SRAM ``power.macro_mw``                19.000    19.000
lanes, at the lane's sign-off          54.753    54.753
clock trees                            2.336     2.146
clock gates                            0.158     0.083
registers                              2.475     2.206
logic                                  0.659     0.543
repair                                 0.376     0.199
spares and their tie cells             0.045     0.045
total                                  84.945    85.313
=====================================  ========  ============

By unit, ``u_capture`` rises from 2.815 to 2.978 mW, and ``u_broadcast``
falls from 1.041 to 0.391 mW and ``u_results`` from 0.469 to 0.171 mW.

Power breakdown of release 3.0
------------------------------

``make power-breakdown-top`` and ``make power-breakdown-lane`` split the
release's two sign-off runs. Both add up to sign-off's figures:

.. code-block:: text

   PASS power breakdown: 84.9451 mW against sign-off's 84.9451 mW (-0.0000%), table written to build/power_breakdown/adare_wpc.tsv
   PASS power breakdown: 6.8442 mW against sign-off's 6.8442 mW (+0.0000%), table written to build/power_breakdown/adare_lane.tsv

The top's table is ``runs/power_03_release30_top.tsv``. The lane's table is
byte for byte ``runs/power_02_release20_lane.tsv``, since the lane's
layout is release 2.0's and its sign-off gives the same power table, so it
was not kept again.

=====================================  ===========  ===========  ========
Top, by class, mW                      Release 2.0  Release 3.0  Change
=====================================  ===========  ===========  ========
SRAM clock pins, accumulator ``rclk``  2.302        2.329        +0.027
SRAM clock pins, accumulator ``wclk``  0.196        0.248        +0.053
SRAM clock pins, results ``clk``       1.165        1.176        +0.011
SRAM other pins, read data, leakage    1.380        1.389        +0.009
SRAM ``power.macro_mw``                19.000       19.000       0
lanes, at the lane's sign-off          54.753       54.753       0
clock tree ``ch_clk``                  0.411        0.526        +0.114
clock tree ``eng_clk``                 1.541        1.587        +0.046
clock trees ``sys_clk``, ``scan_clk``  0.229        0.224        -0.006
clock gates                            0.145        0.158        +0.013
registers                              2.398        2.475        +0.077
logic and repair                       1.035        1.035        -0.001
spares and their tie cells             0.046        0.045        0.000
total                                  84.602       84.945       +0.343
=====================================  ===========  ===========  ========

Half of the rise is in the ``ch_clk`` domain. Release 2.0's workload ran
``ch_clk`` at 1176 ps and release 3.0's at 941 ps, a ratio of 1.25, and
the ``ch_clk`` tree (0.411 to 0.526 mW) and registers (0.243 to 0.302 mW)
rise by about that ratio. The accumulator write clocks ran on 1.09% of the
cycles against 0.87%. The ``eng_clk`` tree of the new layout has 179 cells
against 209 and takes 0.046 mW more. One inverter on a reset net (``_10026_``,
1 nW) reaches no register group, SRAM or port and stays unattributed in
both top tables.

Repair cells
------------

``make trace-repairs`` traced every repair cell of both levels in the stage
databases, as in *Repair trace 01*, in 60 s on three sessions of one thread
(2.2 GB at most). The tables are ``runs/power_03_trace_top.txt`` and
``runs/power_03_trace_lane.txt``. The routed top holds 2,527 repair cells
(198.2 um2) and the lane 1,225 (102.1 um2).

==============  ====================  ==========  =====  ========  ========
Stage (top)     Command               Prefix      Cells  Area um2  HB cells
==============  ====================  ==========  =====  ========  ========
4_repair        buffer_ports          input       103    7.5       0
4_repair        buffer_ports          output      80     5.8       0
4_repair        repair_design         load_slew   292    28.6      0
4_repair        repair_design         tie         61     2.7       0
4_repair        repair_timing -setup  rebuffer    117    7.7       0
4_repair        repair_timing -setup  remap       9      0.7       0
4_repair        repair_timing -setup  wire        1      0.1       0
6_cts           repair_timing -setup  remap       3      0.3       0
6_cts           repair_timing -hold   hold        911    77.7      820
7_global_route  repair_timing -setup  rebuffer    480    36.1      0
7_global_route  repair_timing -hold   hold        152    11.7      123
final           repair on the routes  hold        310    18.7      309
==============  ====================  ==========  =====  ========  ========

==============  ====================  ==========  =====  ========  ========
Stage (lane)    Command               Prefix      Cells  Area um2  HB cells
==============  ====================  ==========  =====  ========  ========
4_repair        repair_design         load_slew   70     7.2       0
6_cts           buffer_ports          input       114    8.3       6
6_cts           buffer_ports          output      41     3.0       0
6_cts           repair_timing -setup  rebuffer    361    23.8      0
6_cts           repair_timing -setup  remap       295    31.6      0
6_cts           repair_timing -hold   hold        193    15.9      193
7_global_route  repair_timing -setup  rebuffer    71     4.9       0
7_global_route  repair_timing -setup  remap       50     5.7       0
7_global_route  repair_timing -hold   hold        26     1.5       25
==============  ====================  ==========  =====  ========  ========

The scan stitching adds four ``scan_out_buffer`` and four ``scan_out_gate``
cells at the top and two of each in the lane, which are not in the tables
above. Global placement now adds no buffers at either level.

======================  ===================  ==================  ===========
Top, routed             Release 1.0          *Area recovery 01*  Release 3.0
                        (*Repair trace 01*)  run k
======================  ===================  ==================  ===========
setup rebuffers         4,703, 409.5 um2     85, 6.0 um2         597, 43.8
                                                                 um2
hold cells              3,261, 226.8 um2     1,233, 99.5 um2     1,373, 108.1
                                                                 um2
======================  ===================  ==================  ===========

Most of release 3.0's setup cells come from the global-route stage. By its
log, its repair started from 91 failing endpoints, the worst at -117.2 ps,
and inserted 489 buffers, of which 480 remain in the routed layout. By the stage's input database 129 of the 480
drivers failed setup (median +39.5 ps), and after routing every one keeps
more than 20 ps (median +178.5 ps). The 117 rebuffers of the repair stage
keep more than 20 ps as well, except four that end on no timed path.

The largest groups of the top's hold cells are the accumulator macros'
write pins (476 cells) and the register port's inputs (184):

========================================  ==========  ==============================  ==========
Endpoint group (top, FF)                  Hold cells  Launch to capture branch        Capture -
                                                                                      launch ps
========================================  ==========  ==============================  ==========
SRAM write data                           358.0       eng_clk_acc_2 to eng_clk_acc_2  34.3
SRAM write address                        54.0        eng_clk_acc_2 to eng_clk_acc_2  25.1
SRAM write mask and enable                64.0        eng_clk_acc_2 to eng_clk_acc_2  34.9
``u_regs`` (D)                            184.0       port to sys_clk_tap             31.9
``u_capture.in_*`` (D)                    94.0        port to ch_clk_root             41.2
``u_eng_target`` (D)                      90.0        sys_clk_tap to eng_clk_rest     63.3
``u_broadcast.lane_*`` (D)                66.0        eng_clk_acc_2 to eng_clk_rest   38.0
``u_broadcast.lane_*`` (SI)               59.5        eng_clk_acc_2 to eng_clk_rest   39.4
``u_capture.stage_*`` (D)                 48.0        ch_clk_root to eng_clk_acc_2    34.9
output ports                              43.0        ch_clk_root to port
lane input pins                           36.0        port to eng_clk_lanes_0         -1.0
``u_capture.g_bank`` (SI)                 33.0        eng_clk_acc_2 to eng_clk_acc_2  35.6
``u_results`` (SI)                        13.0        eng_clk_rest to eng_clk_rest    34.3
others                                    230.5
total                                     1,373.0
========================================  ==========  ==============================  ==========

In the lane, 113 of the 219 hold cells sit on paths from input ports into
its own boundary registers, with the capture clock 11.8 and 13.3 ps
(medians of the two branches) after the port's arrival. Most of the rest
sit on scan paths within and between the regressors.

Refused inputs
--------------

``make power-capture-bad`` gave the release's own sign-off report, which
ran the compute workload, to the capture check, and ``make
power-breakdown-bad`` gave the lane's table short by 100 rows and cut
inside a row. All three failed:

.. code-block:: text

   FAIL power run: build/signoff/adare_wpc/report.json: the power run is 'test=workload +ch_period_ps=941', not 'test=capture +ch_period_ps=941'
   FAIL power breakdown: 100 netlist instances have no row in the power table, such as spare_g2_inv_0
   FAIL power breakdown: build/power_breakdown_bad/cut.tsv:37173: 5 fields where 6 are expected

Failed and not checked
----------------------

- The cut case of ``make power-breakdown-bad`` first failed for another
  reason (``the parts of _13465_ do not add up to its total``): the cut at
  2,000,000 bytes fell inside a number, which still read. The cut now
  drops the rest of that field (commit 1539833), and the case is refused
  as intended.
- The capture figure counts each lane at the 6.844 mW of its own compute
  run, as every top-level sign-off run does. In capture mode the lanes are
  idle and clock-gated, and their power in the capture test was not
  measured, so 54.753 mW of the top's capture figure is not of this run.
- The power check compared the capture run's periods with the compute
  mode, the configuration's first. The capture mode's constraints set the
  same 941 ps on both port clocks. Power with the capture mode's
  constraints was not run.
- The capture run is a ``--only`` run, not a sign-off, and no limit holds
  its figure. Glitch power is left out, and the SRAMs' power is that of
  their typical-only views plus the specification's figures, as in
  sign-off.
- A top configuration without the variable ``workload`` is refused by
  sign-off (``-D NAME: [vars] has no such entry``, seen with another name
  on the lane's configuration), so ``make power-capture-top`` needs it in
  each top's configuration.
- The trace has the limits of *Repair trace 01*. 74 cells of the top
  (71 of the repair stage) and 357 of the lane (307 of the tree stage)
  have no slack before repair, because their drivers did not exist in the
  stage's input database, and 72 and 83 more sit on unconstrained nets.
  The tree stage's input is timed with ideal clocks, and the global routes
  were routed again in the trace sessions.
