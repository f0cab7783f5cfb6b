Correlation 01: routed timing of the flow against sign-off
==========================================================

In release 1.1 the top's routed repair read hold at FF about 9 ps better
than sign-off on paths that the ``sys_clk`` trunk captures, so it kept
10 ps of hold in hand, and sign-off still read only +1.4 ps at the top.
This record compares the flow's routed timing with sign-off's on the same
layout, the release-1.1 top and lane (final DEFs ``66bfbf1ed5b0b015...`` and
``c49196ee7a2fbbdd...``), names the causes, and gives the flow change and
one rebuild of the top with it (correlation-01-new). The change was made on
commit 0962760 and committed as 37c6f3f.

Method
------

The router's extraction was written to SPEF from ``final.odb`` with the
flow's own call, and compared net by net with sign-off's ``SS.spef`` by
``scripts/compare_spef.py``. The script lists each net's capacitance,
resistance, driver-to-sink resistance and Elmore delay, and joins the stage
delays (the driving cell's worst arc plus the wire to each load) that
``scripts/stage_delays.tcl`` reads in the router's timer at SS from either
file, so that both extractions are timed by the same timer. It stops on any
line that it does not parse, on a node of another net, on a net whose
capacitances do not add up to its total, and on nets or stage tables that
do not match. Each of these was tried on a doctored copy and ended with
exit code 1.

The flow's final report was then run on the same database in each mode,
once as it stood and once with the change, and the figures were set
against sign-off's ``report.json`` and timing folders. TT is not part of
the flow, so it was timed in one-corner sessions of the router's timer,
built the same two ways. The hold of every endpoint that sign-off reads below
15 ps at FF was compared one by one (926 in compute and capture, 887 in
shift).

Causes
------

**The extractions differ.** Both files hold the same 12,314 nets. The
router's extraction reads 5.4% more capacitance than sign-off's (38,618
against 36,635 fF) and 1.5% less resistance (6,376 against 6,471 kohm). A
least-squares fit of each net's capacitance on its routed length by layer
puts the difference on the lower layers:

=====  ==================  ==================
Layer  router (fF/um)      sign-off (fF/um)
=====  ==================  ==================
M2     0.158               0.118
M3     0.142               0.131
M4     0.202               0.195
M5     0.172               0.161
M6     0.154               0.156
M7     0.109               0.110
=====  ==================  ==================

At SS, 1,045 nets differ by more than 2 ps of stage delay, 969 of them
slower in the router's extraction (up to 20.7 ps on ``net6440``). In the
same timer this puts the worst setup in compute mode at 58.8 ps on the
router's extraction and 67.3 ps on sign-off's. Of the clock nets only the
two long runs of the ``sys_clk`` trunk differ by more than 2 ps, and there
sign-off is the slower:

====================  ===========  ============  ==============  =============
Net                   C (fF)       R to load     Elmore (ps)     stage at SS
                      router/s-o   (ohm)         router/s-o      (ps)
====================  ===========  ============  ==============  =============
``sys_clk_root``      22.70/24.33  1,788/1,803   21.2/24.6       36.2/38.7
``sys_clk_trunk_1``   20.28/20.34  1,797/1,805   20.1/24.0       35.8/38.4
``sys_clk_tap``       9.35/9.13    985/992       3.9/5.2         30.2/31.1
``sys_clk``           2.09/2.58    384/387       0.4/0.4         15.1/16.0
leaves of the tap     0.05 to 5.1  61 to 731     up to 1.8       within 0.5
====================  ===========  ============  ==============  =============

On ``sys_clk_trunk_1`` both files hold the same capacitance and resistance,
yet sign-off's Elmore delay is 20% longer. Sign-off's extractor cuts the
long M6 and M7 runs into few resistors (14 on this net, up to 687 ohm
each), spreads each one's ground capacitance over both of its ends, and puts
all of its coupling capacitance, 12.7 of the net's 20.3 fF, on the far end.
The router spreads both along the wire. With each coupling moved half to the
near end, sign-off's Elmore delay falls to 20.8 ps on ``sys_clk_trunk_1``
and 3.9 ps on ``sys_clk_tap``, the router's 20.1 and 3.9 ps.
``sys_clk_root`` also carries 7% more capacitance at sign-off. At FF the two
long stages came out 3.1 and 3.3 ps faster in the flow on the late side,
6.4 ps of the 8.7 ps by which sign-off captured ``u_regs.reg_rdata[6]``
later in shift mode.

Cut resistance is not the cause: the flow's database carries the kit's
17.2, 11.8, 8.2 and 6.3 ohm a cut on V1 to V8, as sign-off sets them.
Sign-off's extractor run on ``final.def`` without them reads 4,156 kohm in
place of 6,471. With them it reproduces sign-off's ``SS.spef`` exactly. The
corner is not the cause either: the kit has one model, and sign-off's
``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file. None of the
router's extraction settings brought the two to agree net by net:
``-context_depth`` 0 to 8, ``-cc_model`` 3 to 20, ``-max_res 1000``, its
three older extraction engines, taking the blocks' obstructions for
grounded metal, coupling lists by pairs of nets and a file of widenings.
``-context_depth 1`` matched the total capacitance (+0.06%) and M2, but
left 448 nets more than 2 ps apart the other way, the trunk's two runs
3.4 and 3.1 ps among them.

**The constraints were read before the parasitics.** The port budgets
count from the register nearest the mean clock arrival, which the
constraints look up when they are read. The routed stages read them right
after loading the database, with no wires, and took
``u_regs.reg_rdata[22]`` for the register port, whose clock arrives 8.6 ps
after sign-off's choice, ``u_regs.u_eng_requester.wdata[23]``, at FF. On
sign-off's own parasitics in the router's timer, hold at
``u_regs.request_addr[4]`` reads 13.2 ps with the constraints read first and
4.6 ps with them read after the parasitics. Sign-off reads 1.4 ps.

**The timers differ at the clock test muxes.** Sign-off's timer gives a net
held by case analysis the slew of its driver, and takes the slew of arcs
from such an input into the late slew of the gate's output. The router's
timer gives constant nets no slew. ``test_mode`` reaches the muxes' side
inputs with about 100 ps of slew at SS, so sign-off reads the late slew at
``u_clock_ctrl.u_sys_test_mux.u_functional/Y`` as 18.4 ps at FF where the
flow reads 10.1 ps, and ``u_out`` 2.6 ps slower. The open timer that
sign-off runs, given sign-off's SPEF and only the clock, drivers, derates
and case analysis, gives the same 18.4 ps. This makes sign-off's late
clock edges through the ``sys_clk`` and ``ch_clk`` test muxes 2.6 to 3 ps
later at FF and up to 7.2 ps later at SS, and it moves the mean arrivals by
which the two timers choose reference registers. It is what remains after
the fix.

Reading both corners in one session is not material here: on sign-off's
parasitics the worst hold at FF is 4.5 ps (compute) and -1.7 ps (shift)
with both corners loaded, and 4.6 and -0.9 ps with FF alone.

Fix
---

The router's extraction can't be brought to agree, so **the flow reads
parasitics extracted as sign-off extracts them**, and reads the
constraints again after them:

* ``flow/common/extract_spef.tcl`` extracts a routed DEF with the kit's
  rules, the kit's cut resistances (``CUT_RESISTANCES``) and one model for
  every corner. The Makefile runs it on the top's routed DEF, on the top's
  final DEF and on the lane's final DEF.
* ``read_routed_parasitics`` reads that SPEF for every scene by name, since
  ``read_spef -corner slow`` would reach only the first mode's scenes, and
  then reads the constraints again.
* The top's detailed-routing stage extracts with its own extraction, reads
  the constraints again and repairs as before, then writes
  ``8_detail_route.odb`` without fill. A new finishing stage reads that
  database with the extraction of its DEF, repairs hold to the same margin,
  routes the changes, fills and writes the final database.
* The routed timing reports of both levels and the top's clock report read
  the extraction of the final DEF.
* The router's own extraction call is the hook ``extract_routes``, which
  every flow script calls.

The routed repair keeps 5 ps of hold (below).

Before and after, release-1.1 layout
------------------------------------

Worst slack in ps. Sign-off is release-1.1's ``report.json``, and TT in
the flow columns comes from the one-corner sessions.

=======  ==================  ========  ===========  ==========
Mode     Check               sign-off  flow before  flow after
=======  ==================  ========  ===========  ==========
compute  setup SS            67.8      58.8         67.3
compute  hold SS             9.8       12.8         10.1
compute  setup FF            241.6     234.9        244.7
compute  hold FF             1.4       10.1         4.5
compute  setup TT            194.9     191.7        199.3
compute  hold TT             11.5      13.3         11.6
capture  setup SS            104.0     107.4        111.9
capture  hold SS             9.8       12.7         10.0
capture  setup FF            241.6     234.9        244.7
capture  hold FF             1.4       10.1         4.5
capture  setup TT            194.9     191.7        199.3
capture  hold TT             11.5      13.3         11.5
shift    setup SS            217.6     209.6        217.6
shift    hold SS             9.8       12.6         9.9
shift    setup FF            490.4     493.7        490.1
shift    hold FF             2.3       10.1         -1.7
shift    setup TT            403.4     406.0        403.3
shift    hold TT             11.5      13.3         7.9
=======  ==================  ========  ===========  ==========

After the change, hold at SS, setup at SS in compute and shift, setup at
FF and TT in shift, and hold at TT in compute and capture agree within
0.5 ps. The rest differs by the timer at the test muxes. Compute and
capture hold at FF and setup at FF and TT (3.1 to 4.4 ps) are register-port
paths whose reference register is clocked through the ``sys_clk`` test mux,
which sign-off reads later. Capture setup at SS (7.8 ps) is the same path,
``reg_wdata[27]``, whose reference arrives at 329.7 ps at sign-off and
322.5 ps in the flow. Shift hold at FF and TT (4.0 and 3.6 ps, the flow the
more pessimistic) is at the write-symbol outputs, whose budgets count from
the register that the constraints pick near the mean ``scan_clk`` arrival.
The two timers pick different ones
(``u_capture.g_bank[5].u_acc_bank.write_samples[0]`` in the flow at FF,
``[8]`` at sign-off), and at TT the flow's pick arrives so much later that
``wr_code[2]`` reads 7.9 ps there against 57.1 ps at sign-off.

Endpoint by endpoint at FF, the flow read hold up to 11.4 ps (compute) and
12.0 ps (shift) better than sign-off before the change. After it, the
median difference is 0.0 ps, the 95th percentile +3.1 ps, and the largest
+4.25 ps (the ADC inputs ``u_capture.in_*``, compute and capture) and
+4.76 ps (``u_regs.request_addr[4]``, shift). At the other end the flow
reads four SRAM write pins up to 5.9 ps worse than sign-off.

Rebuild with the change
-----------------------

The top was built again with the change (correlation-01-new). Up to global
routing its DEF is the same as release 1.1's, byte for byte, and so are the
lane's synthesis, final DEF and views. The routed repair on the router's
extraction added 51 hold buffers and left 5.2 ps of hold at FF on it. On
the extraction as sign-off makes it, the same layout read 3.5 ps (compute)
and 0.1 ps (shift, the ``u_ch_target`` to ``u_regs`` crossing), and the
finishing stage added 19 hold buffers there. Release 1.1's routed repair
had added 267. The top now holds 1,036 hold cells (87.6 um2) against 1,233
(99.5 um2). Sign-off was run on timing alone
(``signoff run -j 4 signoff/adare_wpc.toml --only timing --out
/var/cache/adare/corr_so``, 3 min 22 s):

.. code-block:: text

   PASS  slack        69 of 69 items passed, 101 s
   PASS  clocks       27 of 27 items passed, 201 s
   figures: period_ns=0.941 setup_slack_ns=0.067758 hold_slack_ns=0.003106 timed_endpoints=19377 exceptions=33 excepted_endpoints=797 max_delays_ns=5.882
   SIGNOFF PARTIAL adare_wpc (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The flow's SPEF of the final DEF is sign-off's ``SS.spef`` but for the date
line.

=======  ==================  ========  ====
Mode     Check               sign-off  flow
=======  ==================  ========  ====
compute  setup SS            67.8      67.3
compute  hold SS             6.1       6.4
compute  hold FF             3.1       5.1
compute  hold TT             9.4       9.3
capture  setup SS            104.0     111.9
capture  hold FF             3.1       5.1
shift    setup SS            217.8     217.7
shift    hold SS             6.1       6.2
shift    hold FF             3.5       5.1
=======  ==================  ========  ====

Endpoint by endpoint at FF the flow now reads hold at most 4.25 ps better
than sign-off (the ADC inputs) and 3.1 ps in shift mode. Clock latency,
clock skew and port skew at sign-off are release 1.1's within 0.1 ps.

Lane
----

The lane has no routed repair. Its final report now reads the extraction as
sign-off reads it, with the constraints read after it.

=======  ==================  ========  ===========  ==========
Mode     Check               sign-off  flow before  flow after
=======  ==================  ========  ===========  ==========
compute  setup SS            48.0      42.3         47.7
compute  hold FF             6.8       6.7          6.8
compute  setup TT            151.7     149.9        150.0
compute  hold TT             13.9      14.0         13.9
capture  setup SS            173.4     171.9        172.9
capture  hold FF             6.8       6.7          6.8
shift    setup SS            2,820.6   2,807.2      2,813.5
shift    hold FF             6.8       6.7          6.8
=======  ==================  ========  ===========  ==========

Hold at SS reads 26.0 ps against sign-off's 25.9 ps in every mode. Shift
setup, with 2.8 ns of slack, stays 7 ps apart at SS (20 ps at
``scan_out[1]``), because the two timers take different reference
registers for the lane's scan outputs. The lane
keeps its 8 ps of hold at global routing, which covers detailed routing, as
the lane's own hold already agrees with sign-off within 0.1 ps.

Routed hold margin
------------------

On parasitics extracted as sign-off extracts them, the flow reads an
endpoint's hold at FF at most 4.8 ps better than sign-off, on the layout of
release 1.1, and 4.25 ps on the rebuild. The cause is the timer at the test
muxes above. It shows at ports, whose budgets count from a reference
register, and at crossings between the ``sys_clk`` and ``ch_clk`` trees,
where no common clock path cancels it. ``TOP_ROUTED_HOLD_MARGIN`` is
therefore 5 ps, for both the repair on the router's extraction and the
finishing stage. With it sign-off read +3.1 ps at the top, against +1.4 ps
with 10 ps of margin on the router's extraction alone.

Not checked
-----------

* The rebuilt top went through sign-off's timing group alone. Its DRC,
  routing, equivalence, gate-level and power checks, the lane's sign-off,
  flat timing and the project's own scripts were not run on it.
* The hand-off SPEF, the own checks' flat timing and the top's and lane's
  timing views still come from the router's extraction.
* The timer difference at the test muxes is not mended in the design. A
  local, strong drive of the muxes' side inputs from ``test_mode`` would
  take it out of sign-off's late clock edges. The reference registers of
  the write-symbol and lane scan outputs were not traced further, nor the
  5.9 ps by which the flow reads four SRAM write pins worse than sign-off.
* The repair trace (``make trace-repairs``) was not run on the rebuild, and
  its final stage now counts both routed repairs together.
* Flat hold across both levels was +0.2 ps in release 1.1 and was not
  measured on the rebuild.
