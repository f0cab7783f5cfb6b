Flat timing 02: the flat run's parasitics and the flow's hold at FF
===================================================================

Release 1.3's flat timing read the top's worst setup path at +13.6 ps,
where the top's own timing and sign-off read +40.9 ps, and the flow's final
report read hold at FF up to 2.2 ps better than sign-off (*Release 1.3*).
This record traces both on release 1.3's layouts, the final DEFs of the
clean build of commit 229437b (lane ``f3c769fca5389ad5...``, the ECO's top
``318d87dfdd115d87...``), copied with the lane's views and both levels'
sign-off outputs into a build folder of their own. Every run was made
there with four threads, the layouts and views held by ``-o``::

   make THREADS=4 check-flat-timing check-clock-trees
   make THREADS=4 check-flat-timing-bad check-clock-trees-bad check-switch
   make THREADS=4 build/eco/eng_switched/adare_wpc/reports/summary_final_{compute,capture,shift}.txt

The first line ran at commit 8915c44 (flat-timing-02-before, which gave
release 1.3's figures to the digit) and again with the change to the
checks (flat-timing-02). The ECO's final report ran with the change to the
flow's final timing (flat-timing-02-flow). Single paths were reported with
``report_checks -format full_clock_expanded -fields {slew cap input_pins}
-digits 3``, in the router's timer on the scripts' inputs and in OpenROAD
on sign-off's inputs (its ``final.odb``, ``SS.spef`` and Liberty, the
release's SDC with ``SIGNOFF_MODE`` set). OpenROAD so read sign-off's slack
within 0.001 ps at each of sign-off's 400 worst endpoints, in every mode at
SS setup and FF hold.

Worst setup path
----------------

The path runs from ``u_clock_ctrl.u_sys_reset_sync.rst_sync_n$_DFF_PN0_``
through the ``ID`` read select to the D pin of the register
``u_regs.reg_rdata[24]$_DFFE_PP_``, compute mode at SS. It ends at a
register, so no output delay or reference pin enters it. Time in ps, by
segment:

====================================  ========  ===========  ==========
Segment                               sign-off  flat before  flat after
====================================  ========  ===========  ==========
launch: port and port pair            48.7      47.6         48.7
launch: root test mux                 49.4      43.7         43.6
launch: root, trunk and tap pairs     147.7     140.9        147.0
launch: tap tree to the flop          101.0     102.0        101.0
data: clock to QN                     73.0      74.2         73.0
data: reset fan-out, 6 stages         225.1     230.0        225.0
data: ``ID`` read select, 3 stages    157.5     162.8        157.5
data: ``_15622_`` (NAND2, 11 loads)   148.7     157.5        148.7
data: OA331, inverter, hold buffer    227.0     231.9        227.0
capture: port to the test mux         68.9      67.9         68.9
capture: root to the flop             198.2     192.6        198.9
clock uncertainty                     -30.0     -30.0        -30.0
clock reconvergence pessimism         61.9      53.8         54.8
library setup time                    -21.0     -21.0        -21.0
slack                                 +40.9     +13.6        +40.9
====================================  ========  ===========  ==========

Clock source latency is 0 in every run, both clock edges take the same
``BUFx4_ASAP7_75t_R`` port driver, and the 5% cell and net derates stand
once, in the SDC. The data path is 25.1 ps longer in the flat run, and
every stage's load and slew is higher there:

.. code-block:: text

   flat before  23.143  292.651  157.025  958.767 ^ _15622_/Y (NAND2x1_ASAP7_75t_L)
   sign-off    21.8452   0.2778   0.1487   0.9511 ^ _15622_/Y (NAND2x1_ASAP7_75t_L)
   flat after   21.845  277.630  148.233  944.620 ^ _15622_/Y (NAND2x1_ASAP7_75t_L)

**Cause.** The flat check wrote each level's parasitics with the router's
own extraction, without the kit's cut resistances, where the top's own
timing and sign-off read the extraction that the ``extract-spef`` rule
makes (*Correlation 01*). The router's file held 38,510 fF on the top
against 36,618 fF (5.2% more) and 8,799 fF on the lane against 7,945 fF
(10.7% more), and the long ``sys_clk`` trunk runs lighter. The launch
edge came 12.5 ps early, 6.1 ps of it from the extraction, most of that
in the root, trunk and tap pairs, and 6.4 ps from the timers' reading of
the root test mux (below). The reconvergence credit fell with the common
path. The port budgets do not enter this path, and the flat constraints
carry the top's clocks, uncertainty and derates unchanged. With both SPEF
files of sign-off read into the same flat session, the path read
+40.931 ps.

**Fix.** The check's view rule writes the netlist as before and takes the
parasitics of a routed layout from the ``extract-spef`` rule (commit
64c56a0). Its SPEF files equal the flow's ``final.spef`` of the top and
sign-off's ``SS.spef`` of the lane, but for the date line. The constraints
that the flat run resolves on the top read the new file too.

Flat against the top
--------------------

On sign-off's 100 worst top-level endpoints of each mode, the flat run now
reads the same slack as the top's own timing to 0.00 ps, at SS setup and FF
hold. Before, the two stood up to 29.4 ps apart at SS and 4.9 ps at FF.
Where a path crosses into a lane, the flat run reads the lane's own cells
and the top reads the lane's view. At the six worst such ends, all of them
lane scan inputs, the two agree within 0.9 ps at SS and 0.6 ps at FF.
Against sign-off, the flat run now differs only where the two timers
differ (next section). The own checks' figures in ps, at SS where a row
names no corner, before (flat-timing-02-before) and after
(flat-timing-02):

=================================  =================  ================  =======
Figure                             before             after             Limit
=================================  =================  ================  =======
setup, compute and capture         +13.6              +40.9             0
setup, shift                       +98.7              +104.5            0
hold, every mode, FF               +6.9               +6.9              0
hold, every mode                   +15.6              +15.5             0
``eng_clk`` skew, SS, TT, FF       71.2, 61.8, 56.9   75.4, 65.9, 60.8  100
``eng_clk`` insertion, capture     396.6              399.6             595
``sys_clk`` insertion, skew        337.1, 7.3         343.8, 5.6        350, 80
``ch_clk`` insertion, skew         337.0, 33.9        336.8, 33.9       350, 80
capture skew, SS, TT, FF           78.1, 56.8, 46.7   77.4, 57.0, 46.9  80
``eng_clk`` phase, SS, TT, FF      467, 462, 461      466, 462, 461     450
switch violations, SS, TT, FF      3,231, 1,057, 105  2,586, 1,216, 88  allowed
=================================  =================  ================  =======

The worst flat hold at FF is inside a lane both times (a regressor's
accumulator, scan input), at the lane's own sign-off figure. The bad cases
still fail: 830 ps of setup uncertainty gave -755.4 ps, and a lane clock
pin behind eight buffers gave 225 ps of ``eng_clk`` skew. A view rule given
a rules file that does not exist stopped where the extractor crashed
(exit code 139), and make removed the netlist and left no SPEF.

Hold at FF, flow against sign-off
---------------------------------

The flow's final report of the top read both corners in one session. Its
worst hold, +7.1 ps at ``u_eng_target.rdata[2]``, is an end that sign-off
reads at +7.0 ps, and sign-off's worst ends lie elsewhere. End by end, in ps:

=========================================  ========  ===========  ==========
End, mode                                  sign-off  flow before  flow after
=========================================  ========  ===========  ==========
``u_regs.request_wdata[22]``, compute      +5.1      +12.7        +8.0
``u_write_path.nrz_in[2]``, compute        +4.9      +9.0         +8.7
``u_lane4/scan_in[1]``, shift              +5.0      +9.0         +8.3
worst of the mode, compute and capture     +4.9      +7.1         +7.1
worst of the mode, shift                   +5.0      +7.1         +7.1
=========================================  ========  ===========  ==========

**Two corners in one session.** The port budgets count from the register
nearest the mean clock arrival at every corner that the session holds.
Sign-off times one corner a session, so it takes the register nearest the
FF mean at FF. With both corners loaded the flow took
``u_regs.reg_rdata[23]``, clocked at 178.1 ps at FF, for the register port,
where one corner gives ``u_regs.u_ch_requester.addr[3]`` at 173.4 ps. That
is 4.7 ps of the 7.6 ps at ``request_wdata[22]`` and 0.8 ps at the lane
scan inputs.

**The timers at the test muxes.** Sign-off's timer gives the side input of
a root test mux, held by case analysis, its driver's slew and carries it
into the gate's late output slew (*Correlation 01*). The router's timer
gives a constant net no slew. At FF this makes sign-off's late clock edge
later behind every root test mux and the ``eng_clk`` mux's test stage:

.. code-block:: text

   flow      2.231   10.125    6.383   38.662 v u_clock_ctrl.u_sys_test_mux.u_functional/Y
             5.695   20.846   13.660   52.510 ^ u_clock_ctrl.u_sys_test_mux.u_out/Y
   sign-off  2.231   17.858    6.382   38.685 v u_clock_ctrl.u_sys_test_mux.u_functional/Y
             5.695   22.171   16.062   54.934 ^ u_clock_ctrl.u_sys_test_mux.u_out/Y

The capture edge at ``request_wdata[22]`` comes 2.6 ps later at sign-off,
at ``nrz_in[2]`` 2.8 ps later through the ``ch_clk`` mux, and at
``u_lane4``'s clock pin 2.7 ps later through ``u_test_stage`` and
``u_combine``. Because the two timers' arrivals differ, they also take
different reference registers for the ``nrz_data`` and scan ports (1.0 and
0.6 ps). On a register-to-register path both edges pass the mux and the
reconvergence credit takes the difference out, as in the setup table
above, where the launch edge differs by 6.4 ps and the slack by 0.03 ps.

**Settings.** Each scene already reads the SPEF with ``-corner``. The
report now times each corner in a session of its own and reads the SDC as
sign-off does, with ``scan_en`` held (commit 5bd7439). Holding ``scan_en``
changed none of the ends above, but brought others in line, such as
``u_capture.stage_take[0]`` in shift mode from +15.8 to +19.7 ps, sign-off's
+19.7 ps. Sign-off's Liberty copies, whose clock gates have no ``when``
condition, gave the same slack as the kit's at all 4,127 compute and 3,040
shift ends in the router's timer. The derates come from the SDC in both.
OpenROAD on the same inputs with sign-off's Liberty read every one of the
400 worst ends as sign-off did. With the kit's Liberty and ``scan_en`` held
at 1, 130 of the shift-mode ends had no hold path at all, behind the clock
gates.

What remains, 2.9 ps at the register-port inputs, 3.9 ps at ``nrz_data``
and 3.3 ps at the lane scan inputs, is the timers' reading of the test
muxes. No setting of the flow's final timing removes it. The routed repair
keeps 8 ps of hold in hand for it, but reads both corners in one session
(below).

*Release 1.2* gives 6.4 ps at ``scan_in[9]`` into ``u_lane4`` (+11.3
against +4.9 ps). On release 1.3's base the flow now reads that end at
+9.1 ps with both corners loaded and +8.6 ps with one. Sign-off of the base
was not run again here.

Partition views
---------------

``flow/adare_lane/views.tcl`` refuses to run without ``SKIP_PORT_DRIVERS``,
the lane's constraints leave out every ``set_driving_cell`` when it is set,
and the routed view rule sets it. The rule runs one session for each of
``slow``, ``typical`` and ``fast``, each reading only its corner's Liberty
(eight files in the fast session, every one an FF file). The fast view's
``eng_clk`` tree reads 58.7 to 80.5 ps and the slow view's 97.7 to
135.3 ps. The flat run, with the lane's own cells, reads hold at the lane
scan inputs within 0.6 ps of the top with the fast view. Neither closing
note applies. The slow view written again from the release's database is
the release's file byte for byte. In the slow session the view writer's
own slack report reads -508 ps at the clock gates' ``SE`` pins, since the
session leaves ``scan_en`` free with an input delay of 0.7 T. At the scan
inputs the views and the flat run agree within 0.9 ps, so the session's
input delays did not reach those arcs.

Not checked
-----------

* Sign-off was not run again. No layout, view or constraint changed.
* In OpenROAD on sign-off's inputs the latest ``sys_clk`` sink
  (``u_regs.reg_rdata[1]``) arrives at 350.2 ps at SS, against the
  343.8 ps that the own clock check reads and the 350 ps limit. The
  difference is the test mux above, and the limit is judged as the own
  check reads it (*Adare-WPC plan*, section "Clock trees").
* Output ports whose delay counts from a reference pin read up to 15.9 ps
  tighter at SS in the router's timer than at sign-off (``reg_rdata``,
  ``reg_ack``, at 120 to 155 ps of slack). The router's timer takes the
  reference's early arrival with reconvergence credit, where sign-off's
  takes its late arrival. These are no worst paths and were not followed
  further.
* The layout stages, the routed repair included, still load both corners
  in one session, and their port references at FF are the two-corner
  ones. A register-port input that the repair leaves at its 8 ps margin
  would read 0.4 ps at sign-off. The lane's final report also loads both
  corners. On release 1.3's lane it read setup at SS within 0.3 ps and hold
  at FF within 0.1 ps of sign-off, and capture-mode setup 7.5 ps tighter.
* The lane's views are still written on the router's extraction of the
  lane. Writing them on sign-off's would change the top's inputs and its
  base. The netlists that the check writes are byte for byte those of
  before, and the scan shift, reset, latency, SLVT and utilization checks
  read no parasitics, so they were not run again. The hand-off SPEF files still come
  from the router's extraction.
