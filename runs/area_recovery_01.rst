Area recovery 01: repair cells at their causes
==============================================

The routed top of release 1.0 held 4,703 setup rebuffers (409.5 um2) and
3,261 hold cells (226.8 um2) against 8,578 synthesized cells, with +71.6 ps of
setup slack, and the lane 699 rebuffers and 489 hold cells (*Repair trace
01*). Eleven runs (area-recovery-01-a to -k) took the flow's settings one
cause at a time, each on top of the one before unless the table says
otherwise, and were judged at global routing or on the routed database with
the repair trace (``make trace-repairs``) and the flow's clock report. Run
k is the flow of commit e4075cb, from which release 1.1 was built on a
clean checkout (release-1.1).

Causes
------

Global placement kept the buffers and sizes of its timing-driven repair:
3,018 at the top, 2,391 of which survive to the routed layout, and 482 in
the lane. It priced them on the kit's average signal wire of 32 ohm/um,
while the nets over 50 um that it buffered end up 73% to 98% on M6 and M7
at about 12 ohm/um. The placement stages then repaired setup paths from
``scan_en``: ``open.tcl`` and ``open_corners.tcl`` read the compute-mode
constraints, in which the flow leaves ``scan_en`` free, without the setup
exception that the later stages of the top already set. The first repair
after placement met 264 failing endpoints at -152.4 ps, most of them scan
enables, and inserted 1,973 buffers for them (run a). In the lane the same
paths, against the 30% port budget on ``scan_en``, took 495 of its 743
rebuffers.

The tree stage repaired setup with 40 ps in hand. It started from three
failing endpoints and resized 6,066 cells and inserted 3,028 buffers on
paths with a median of 428 ps of slack. Setup repair could also take the
kit's hold buffers, and did so for 764 rebuffers.

Once placement stopped buffering, the layout tool's repair on the global
routes buffered nets over the lanes against crosstalk: 3,976 buffers in one
call that started from 38 failing endpoints (run b). No limit asks for this,
and sign-off does not time crosstalk. Hold repair padded every end that met
the margin narrowly as well, and the global-route stage put 1,216 cells on
chains of which 85 failed (*Repair trace 01*).

The largest real hold group sat inside one branch: the accumulator macros'
clock buffers hung one level above their registers' leaves, and the macros
saw their clock 36 to 41 ps after the bank registers that write them. That
cost 1,227 hold cells in 1.0, on the write pins and through the banks' logic
before them, and 522 on the write pins alone in run h.

Runs
----

Each run changes what its row names. The figures are at routing unless the
stage says otherwise, setup and hold are the flow's worst slack at SS and
FF, and the clock figures are the flow's clock report at SS, which measures
as the own check does.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Setup rebuffers
     - Hold cells
     - Setup, hold (ps)
     - Clock figures at SS
   * - release-1.0
     - as built
     - routed
     - 4,703
     - 3,261
     - +70.9, +8.5
     - within limits
   * - a
     - placement keeps no buffers, wires priced on M6/M7 (top) and M4/M5 (lane), hold buffers for hold alone, tree stage margins 0, later stages 5/2 and 5/3 ps
     - global route
     - 2,384
     - 3,869
     - -46.1 and -15.4 before repair
     - not measured
   * - b
     - no setup repair from ``scan_en``
     - routed
     - 810
     - 3,185
     - not kept
     - not measured
   * - c
     - crosstalk buffering off
     - routed
     - 59
     - 2,812
     - +27.6, +8.2
     - ``sys_clk`` insertion 361.6 ps, over 350
   * - d
     - hold repair pads no end that meets its margin
     - routed
     - 44
     - 1,535
     - +32.3, +3.2
     - capture skew 89.9 ps, over 80
   * - e
     - d, accumulator macros' buffers two levels up
     - routed
     - 96
     - 1,190
     - +75.7, +3.2
     - capture skew 86.2 ps, over 80
   * - f
     - d, accumulator side three pairs deep
     - routed
     - 415
     - 1,656
     - +19.9, +3.1
     - ``eng_clk`` skew 92.1 ps, capture skew 65.7 ps
   * - g
     - f, SRAM clock buffers on ungated leaves only, ``test_mode`` buffered for slew
     - routed
     - 407
     - 1,616
     - +18.8, +3.0
     - ``eng_clk`` skew 104.6 ps, over 100
   * - h
     - g, accumulator side four pairs, ``ch_clk`` tree two pairs below its root
     - routed
     - 412
     - 1,616
     - +21.3, +3.1
     - capture skew 58.4, ``eng_clk`` skew 84.4, ``ch_clk`` insertion 340.0 ps
   * - i
     - h, accumulator macros' buffers two levels up
     - routed
     - 401
     - 1,104
     - +91.4, +3.1
     - capture skew 60.9, ``eng_clk`` skew 84.6, ``ch_clk`` insertion 333.2 ps
   * - j
     - i, routed repair keeps 5 ps of hold, the top's scan pins at their
       release-1.0 places
     - routed
     - 85
     - 1,012
     - +58.8, +5.2
     - capture skew 73.8, ``eng_clk`` skew 84.5, ``ch_clk`` insertion 335.2 ps
   * - k
     - j, routed repair keeps 10 ps of hold
     - routed
     - 85
     - 1,233
     - +58.8, +10.1
     - as j

Runs c, d and g show how far the clock figures move with placement alone.
The trees have the same settings in c and d, but the lane's views changed
with its hold repair, the top's placement with them, and the ``ch_clk`` and
``sys_clk`` trees came out 20 to 42 ps apart. The ``ch_clk`` tree was the
early one in d, so that the ADC input flops stood 90 ps before the
accumulator side. Taking a pair off the accumulator side (f, g) brought the
capture skew within its limit but put the rest of the top, whose tree spans
the spine and spreads over 50 ps, 105 ps after the accumulator side in g. A
second pair below the ``ch_clk`` root (h) delays the ADC input flops with the
whole ``ch_clk`` tree instead, and leaves each figure at least 10 ps inside
its limit.

Run f's top failed sign-off on equivalence, gate-level simulation and slew.
Results macro 1 took its clock from a leaf of a clock gate's own tree, which
is driven by a buffer like an ungated leaf, so the macro ran on a gated
clock and read 0 in every gate-level test. The flow now looks for a clock
gate up the tree before it hangs an SRAM's buffer on a leaf. ``test_mode``
reached the lanes at 0.39 ns of slew against 0.31 ns, because the design
repair leaves the nets of ports under case analysis unbuffered, and it had
been buffered by the placer before. Run h passed sign-off's equivalence, RTL,
electrical and gate-level checks (``--only``, 4 of 4).

A first clean build of run i's flow passed sign-off at both levels, with the
top's hold at +0.6 ps, 2.5 ps below the routed repair's own figure, on a scan
path into the channel bridge. Its own scan and switch checks failed on
inverter pairs that repair had put on ``test_mode`` and ``scan_en``, which the
scripts now follow, and the top's own scan pins had moved with the ends of
its chains. Run j keeps 5 ps of hold in the routed repair and the scan pins
at their release-1.0 places. Its clean build failed sign-off's hold at
-3.0 ps in shift mode at FF, a bridge crossing from ``u_ch_target`` into
``u_regs`` that the ``sys_clk`` trunk captures. Sign-off read the trunk's two
long stages 3 to 4 ps slower each than the flow's extraction, 8.8 ps in all
on that clock path. Run k keeps 10 ps of hold in the routed repair, and
sign-off's slack run then read +1.4 ps, on the register port's inputs, whose
reference is the ``sys_clk`` tree's mean arrival.

Fixes
-----

The flow of release 1.1 takes all of the following, each with its reason
beside the setting:

* Global placement keeps no buffers of its own, and every estimate prices
  signal wires on M6 and M7 at the top and on M4 and M5 in the lane.
* No stage repairs setup from ``scan_en``, which sign-off holds constant in
  every mode.
* The kit's hold buffers serve hold repair alone.
* The tree stage repairs setup and hold only where they fail. Global routing
  keeps 5 ps of setup and 2 ps of hold in hand, the routed repair 5 ps of
  setup and 10 ps of hold (the lane keeps its 10 and 8 ps, since it has no
  routed repair).
* Crosstalk buffering is off, and hold repair pads no end that meets its
  margin (``tools/layout_hooks.tcl``).
* The top's design repair buffers ``test_mode`` for slew.
* Both kinds of SRAM hang their clock buffer two levels above an ungated
  leaf of their registers.
* The ``ch_clk`` tree hangs two inverter pairs below its root test mux.
* The top's own scan pins stay where release 1.0 placed them.

Before and after
----------------

Top, routed, by kind of repair cell (*Repair trace 01* and run k):

=======================================  ==============  ==============
Kind                                     release-1.0     run k
=======================================  ==============  ==============
setup rebuffers                          4,703, 409.5    85, 6.0 um2
                                         um2
hold cells                               3,261, 226.8    1,233, 99.5
                                         um2             um2
setup and hold together                  7,964, 636.3    1,318, 105.5
                                         um2             um2
rebuffers that are hold buffers          764             0
design repair (slew, load, length)       309, 29.1 um2   395, 37.5 um2
port buffers                             165, 12.0 um2   183, 13.3 um2
logic rebuilt by setup repair            445, 46.4 um2   46, 4.3 um2
=======================================  ==============  ==============

Top hold cells by endpoint group at FF (a cell that feeds several pins
counts as a share of each):

==========================================  ===========  =====
Group                                       release-1.0  run k
==========================================  ===========  =====
SRAM write pins, directly and through       1,226.7      173.0
the banks' logic
``u_regs`` (D), from the register port      264.0        120.0
``u_eng_target`` (D), from ``sys_clk``      123.0        112.0
``u_capture.stage_*`` (D), from ``ch_clk``  58.0         56.0
``u_broadcast.lane_*`` (D)                  225.0        143.5
``u_broadcast.lane_*`` (SI)                 135.0        117.5
``u_capture.g_bank`` (SI)                   171.0        71.0
``u_capture.in_*`` (D), from the ADC port   129.0        67.0
``u_results`` (SI)                          89.2         29.0
lane input pins                             63.1         47.0
output ports                                73.0         44.0
all others                                  704.0        253.0
total                                       3,261.0      1,233.0
==========================================  ===========  =====

Lane, routed, by kind:

=======================================  ==============  ==============
Kind                                     release-1.0     runs d to k
=======================================  ==============  ==============
setup rebuffers                          699, 60.1 um2   248, 16.4 um2
hold cells                               489, 41.8 um2   221, 17.8 um2
design repair                            0               99, 10.1 um2
port buffers                             156, 13.1 um2   155, 11.3 um2
logic rebuilt by setup repair            161, 13.9 um2   796, 84.0 um2
=======================================  ==============  ==============

The lane's setup repair after the tree now rebuilds 796 cells of logic where
it buffered before, and the lane's cell area at sign-off fell from 1,720.3
to 1,697.5 um2. Half of its hold cells (112) sit on input ports into the
boundary registers, whose clock arrives 9 to 13 ps after the ports' minimum
input delay at FF, which the constraints set from the mean arrival at those
registers. The rest are scan paths within one branch of its tree.

================================  ===========  ======
Utilization                       release-1.0  run k
================================  ===========  ======
top, placed                       52.3%        48.8%
top, routed                       56.2%        50.7%
lane, placed                      62.0%        60.0%
lane, routed                      64.6%        63.7%
================================  ===========  ======

The lane's placed utilization now equals the 60% that sized it. Its routed
figure adds the clock tree, the port buffers and the hold cells.

Not done
--------

* The rest of the top spreads over about 50 ps below its tap, and sets the
  ``eng_clk`` skew. Its latest registers are the bridge's ``eng_clk`` side
  behind a clock gate and the results unit at the west end. A branch of its
  own for the broadcast's lane registers and the bridge was not tried.
* The scan chains still run by location through both ``eng_clk`` branches.
  Ordering them by branch was not tried, since the three SI groups above came
  to 217.5 cells in run k.
* The clock figures move by up to 42 ps with placement alone (runs c and d,
  and 12.9 ps of capture skew between runs i and j). The margins of run k
  are 14.8 ps on ``ch_clk`` insertion, 6.2 ps on capture skew and 15.5 ps on
  ``eng_clk`` skew. The accumulator side spreads over 45 ps below its tap,
  which sets the capture skew.
* Runs a and b were judged on the global-route and routed databases by cell
  count and were not timed to the end. Runs c to k were not run through
  sign-off, except f (failed as above), h and k (``--only``), and clean
  builds of i, j (both as above) and k (release-1.1).
* The flow's extraction reads the ``sys_clk`` trunk faster than sign-off's,
  so the routed repair keeps 10 ps of hold where 1 to 3 ps would do on the
  other trees. The cause of the difference was not found.
