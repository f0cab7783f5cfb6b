Adare-WPC plan
==============

Adare-WPC is the write-precompensation and transition-shift measurement
engine of the read-channel SoC. It writes a known pattern to the disk with a
delay code on every transition, averages what the channel reads back, and
correlates the averages with the pattern, so that firmware can solve for the
transition shifts and correct the codes. The block is built in ASAP7 as a top
level, ``adare_wpc``, which contains one hardened partition, ``adare_lane``,
placed eight times (``u_lane0`` to ``u_lane7``).

Everything visible at the ports and registers is specified in *Adare-WPC
interface*. This manual describes the structure behind it, its timing budgets,
clocking, floorplan and power grid, and how it is verified and signed off.
Figures marked as estimates rest on cell counts and on the typical-only SRAM
models, and are replaced by measured figures as the runs produce them.

Operation
---------

The write path takes four bits in every ``ch_clk`` cycle, either from the
255-bit maximal-length sequence or from the formatter's ``nrz_data``. For each
bit it forms a transition flag and, where the flag is set, a 6-bit delay code
read from a 16-entry table indexed by the four preceding bits. The write
symbols leave on the east edge four ``ch_clk`` cycles after the formatter
launched the bits. This latency is fixed, because the formatter's splice
timing counts on it.

Capture runs while ``eng_clk`` runs from ``ch_clk``. Four 6-bit ADC samples and
a sampling-phase index arrive in every cycle, and each sample is added into the
16-bit accumulator of its pattern position and phase (255 positions by 16
phases). A window starts when ``adc_valid`` rises at a fixed pattern position,
takes a programmed number of whole pattern periods, and ignores the samples
after them. A capture is a programmed number of windows, up to 1,024 periods in
all, spread over revolutions.

Compute runs while ``eng_clk`` runs from ``sys_clk``. A run makes one pass for
each phase requested. A pass reads the 64 accumulator words of one phase, one a
cycle, and broadcasts them to the eight lanes. Each lane holds ``REGRESSORS``
regressors (``adare_pkg``, 4 in this plan, 3 accepted if the first synthesis
puts a lane well above 22,000 cells), so a pass serves ``8 * REGRESSORS``
regressors. A regressor weights each averaged sample by the pattern class at
its lag, multiplies, and accumulates the products of the pass in 40 bits.

At the end of a pass the sums move into hold registers in the lanes, and the
results unit writes them into two single-port macros while the next pass runs.
Firmware reads them as described in *Adare-WPC interface*, Results memory.

Units
-----

====================  ===================  ============  ==========================================
Unit                  Clock                Region        Function
====================  ===================  ============  ==========================================
``adare_clock_ctrl``  all                  east          root test muxes, glitch-free ``eng_clk``
                                                         mux, activity detector, reset synchronizers
``adare_regs``        ``sys_clk``          west          register port, local registers, sticky
                                                         status and ``reg_irq``, register bridge
``adare_write_path``  ``ch_clk``           west to east  sequence generator, NRZ select, transition
                                                         detect, precompensation table, four stages
``adare_capture``     ``ch_clk``,          east          input flops, window and position tracking,
                      ``eng_clk``                        eight read-modify-write banks
                                                         (``adare_acc_bank``) and their macros
``adare_broadcast``   ``eng_clk``          east, spine   pass sequencer, broadcast pipeline, lane
                                                         configuration writes
``adare_results``     ``eng_clk``          west          drains the hold registers into the results
                                                         macros, firmware reads
``adare_lane``        ``eng_clk``          lane array    boundary registers, ``REGRESSORS`` x
                                                         ``adare_regressor``, hold registers
``adare_regressor``   ``eng_clk``          lane          pattern generator, weight table (16 x 8
                                                         bits), four 8 x 16 signed multiplies,
                                                         40-bit accumulator
====================  ===================  ============  ==========================================

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``adare_acc_ram``, ``adare_res_ram``, ``adare_clock_gate``,
``adare_clock_mux``, ``adare_sync``, ``adare_reset_sync``). Flops take a
synchronous reset from their domain's reset synchronizer, so every flop can be
a scan flop. The only asynchronous clears are those of the reset synchronizers
and of the ``ch_clk`` side of the glitch-free mux.

The lane is the hardened partition. Every one of its inputs and outputs is
registered next to its pin, ``eng_rst_n`` included, and its pins sit on the
edge that faces the spine.

==================================  =====  =====  =============================================
Lane port                           Dir.   Width  Function
==================================  =====  =====  =============================================
``eng_clk``, ``eng_rst_n``          in     1      clock and synchronous reset
``bc_valid``, ``bc_start``,         in     1      word valid, word 0 and word 63 of a pass
``bc_last``
``bc_field_valid``                  in     4      field i is a sample (low for position 255)
``bc_data``                         in     64     position 4w + i in bits 16i+15:16i
``cfg_valid``, ``cfg_addr``,        in     1, 5,  write of word ``cfg_addr[2:0]`` of regressor
``cfg_wdata``                              32     ``cfg_addr[4:3]``
``res_sel``                         in     2      regressor whose sum is read
``res_data``                        out    40     sum selected two edges earlier
``res_done``                        out    1      pulse after the hold registers load
``scan_en``, ``test_mode``          in     1      clock-gate test enable, test mode
``scan_in``, ``scan_out``           in,    2      the lane's two scan chains
                                    out
==================================  =====  =====  =============================================

Memories
--------

============  =============================  =====  =======================================
Memory        Macro                          Count  Organization
============  =============================  =====  =======================================
Accumulators  ``fakeregfile_128x64``,        8      word w of phase p holds positions 4w to
              two-port, 8.36 x 33.6 um              4w+3 in 16-bit fields, in macro w mod 8
                                                    at address 8p + w/8
Results       ``fakeram_256x64``,            2      the sum of regressor r in phase p is at
              single-port, 16.72 x 42.0 um          index 32p + r, in macro p/8, one sum a
                                                    word
============  =============================  =====  =======================================

Position 255 is never written by a capture and is cleared to zero. The four
samples of a capture cycle fall in at most two consecutive words,
which are always in different macros, and each word is written with a mask of
the 16-bit fields it changes. The write port serves the capture banks only. The
read port serves the capture's read-modify-write, the broadcast and firmware
reads. A capture and a pass never overlap, and a firmware read yields to the
broadcast. Every macro is clocked by ``eng_clk``.

Pipelines and timing budgets
----------------------------

Budgets are at the slow corner (SS, 0.63 V, 100 C) and include the setup
uncertainty of the clock (30 ps on ``sys_clk`` and ``eng_clk``, 35 ps on
``ch_clk``). SRAM delays carry the 10% derate that applies to a view that
exists only at the typical corner, so they are estimates.

Capture
~~~~~~~

=====  ===========  ===========================================================
Stage  Clock        Work
=====  ===========  ===========================================================
C0     ``ch_clk``   input flops on ``adc_sample``, ``adc_phase``, ``adc_valid``
C1     ``eng_clk``  window tracking, pattern position, samples owed to the window
C2     ``eng_clk``  word, field mask and aligned samples, in the bank's read stage
C3     ``eng_clk``  macro read (the macro registers the read address)
C4     ``eng_clk``  select, 16-bit add, masked write, forwarding register
=====  ===========  ===========================================================

The critical path is C4, from the macro's read clock through the add to its
write pins. A word read in one cycle is written at the next edge. When the next
cycle touches the same word, its macro read is suppressed and the whole merged
word comes from the forwarding register, so the macro's read-during-write
behaviour is never relied on. The path is timed in compute mode as well, at the
941 ps period of ``sys_clk``, and that period sets the budget.

=========================================================  ==============
Step                                                       ps (estimate)
=========================================================  ==============
macro clock to output (218 ps typical, x 1.1)              240
forwarding select, 16-bit add, mask, wire to write pins    300
macro write setup (50 ps typical, x 1.1)                   55
setup uncertainty                                          30
total, against a 941 ps period                             625
=========================================================  ==============

The 316 ps left over covers the derate on the logic and the spread of the bank
flops' clock around the macro's clock pin. The path from C0 to C1 crosses from
``ch_clk`` to ``eng_clk``. In capture mode both come from the ``ch_clk`` port
and the path is synchronous, with the skew limit derived under Clock trees. In
compute mode the capture is idle, so the path is a crossing with a static
enable, and the constraints give it a bounded delay.

Broadcast and lane
~~~~~~~~~~~~~~~~~~

The pass sequencer issues one word read a cycle. The word travels in register
hops of at most 150 um each, because a 64-bit bus that fans out to eight lanes
cannot cross the array in one 941 ps cycle.

=====  ==============================================  ================================
Edge   Register                                        Distance to the next (estimate)
=====  ==============================================  ================================
t      read request in ``adare_broadcast``             next to the macros
t+1    read address, inside macro w mod 8              up to 70 um
t+2    macro output register, after the word select    128 um
t+3    spine register (``lane_bc_*``)                  80 to 128 um
t+4    lane input register
t+5    weight select and sample registers
t+6    four 8 x 16 product registers
t+7    40-bit accumulator (sum of four products)
t+8    hold registers and ``res_done``
=====  ==============================================  ================================

The hop from the macros' output register (x = 309 um) to the spine register
and on to the farthest lane's pin (x = 54 um) is shortest when the spine
register sits halfway, near x = 181 um, which gives hops of 128 um and keeps
22 um of the 150 um allowance. The lane keeps 30% of the period between its pins
and its boundary registers, and leaves 70% (659 ps at 941 ps) to the top for
the hop from the spine register.

The regressor spends three register stages because about 775 ps of logic fits a
cycle at the slow corner, while an 8 x 16 multiply takes about 770 ps and the
four-product sum and 40-bit accumulate about 500 ps more. The weight select is
registered a cycle ahead of the multiply, the products are registered, and the
sum and accumulate take the next stage. The multiply stage has the least
margin in the lane, and the lane's placed timing at the slow corner decides it.

Results
~~~~~~~

When a lane reports ``res_done``, the results unit steps ``res_sel`` through the
regressors. Each select is held for nine cycles, in eight of which one lane's
sum is written into the macro of the pass's phase. The ninth is left free for
firmware. The 32 sums of a pass are written within 40 cycles, well inside the 64 cycles before
the next pass loads the hold registers. The return from a lane's output
register to the results unit is a single hop of up to 245 um (lane 3's column
to the west region) with the whole cycle available.

Write path
~~~~~~~~~~

=====  ===========  ==============================================================
Edge   Place        Work
=====  ===========  ==============================================================
n      west edge    input flops on ``nrz_data`` and ``nrz_gate``, sequence generator
n+1    x = 110 um   sequence step, source select, bit history
n+2    x = 215 um   transition flags, table lookup (the ``PRECOMP`` registers sit here)
n+3    east edge    gate and flag masking into the output flops, then ``wr_gate`` and
                    ``wr_trans`` ANDed with the raw ``ch_rst_n``
=====  ===========  ==============================================================

The three register-to-register hops are each about 110 um long and carry
little logic, in a 1176 ps cycle. Their routes run in the spine. Bits sampled
at edge n leave the pins from edge n+3, four cycles after the formatter
launched them.

Register port and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The register port is registered next to its west pins. Local registers answer
within 4 ``sys_clk`` cycles. Accesses to the ``ch_clk`` and ``eng_clk``
domains cross a four-phase request and acknowledge bridge with two-flop
synchronizers and held data. The target side drives a local bus (one for each
domain) that the units answer with a one-cycle acknowledge. Completion and
error events travel back as toggles through ``adare_sync`` and set the sticky
status bits whose masked OR is ``reg_irq``.

The bridge refuses a channel access while ``ch_clk`` is absent or the channel
is in reset, and an engine access while ``ch_clk`` is absent and the mux is on
``ch_clk``. An access that is already waiting when the condition arises is
refused too. A request that has already crossed into the stopped domain cannot
be withdrawn, which is why a refused write may still take effect when the
clock returns (*Adare-WPC interface*, Resets and clocks).

Pass timing
~~~~~~~~~~~

A pass takes 64 cycles to read its words, plus the fill of the pipeline above.
Word 63 is requested 63 cycles after word 0 and reaches the hold registers
eight edges later, so the last sum of a pass is held 71 cycles after its
start, which is under 64 + 16 and meets the limit of 79. Passes follow each
other with no gap, every 64 cycles. The workload run prints ``FIGURE
pass_cycles N``, the largest number of ``eng_clk`` cycles from a pass's start
to the last of its sums reaching the hold registers, and ``FIGURE
pass_interval N``, the cycles between the starts of back-to-back passes.

Clocks and modes
----------------

======== ================================================== ======== ================
Clock    Source                                             Period   Setup / hold
                                                                     uncertainty
======== ================================================== ======== ================
sys_clk  SoC core PLL                                       941 ps   30 / 10 ps
ch_clk   channel synthesizer, asynchronous to sys_clk       1176 ps  35 / 10 ps
eng_clk  glitch-free mux output (generated clock)           source   30 / 10 ps
scan_clk tester                                             10 ns    30 / 10 ps
======== ================================================== ======== ================

``ch_clk`` runs at up to 850 MHz at the outer zone, and every ``ch_clk`` path is
timed at that rate.

=======  ==========================  ============  ======================================
Mode     ``test_mode``, ``scan_en``  ``eng_clk``   Case analysis
=======  ==========================  ============  ======================================
compute  0, 0                        ``sys_clk``   ``test_mode`` 0, ``u_gate_ch`` enable 0
capture  0, 0                        ``ch_clk``    ``test_mode`` 0, ``u_gate_sys`` enable 0
shift    1, 1                        ``scan_clk``  ``test_mode`` 1
=======  ==========================  ============  ======================================

Power is taken in compute mode. In capture mode the lanes are idle and
clock-gated, and in shift mode every tree carries ``scan_clk``.

Case analysis holds only the deselected gate's enable at 0. The selected gate's
enable is left free, because the timer passes no rising edge through a clock
gate whose enable is held at 1. For the same reason the flow leaves ``scan_en``
free and sets only ``test_mode``, so that hold on the shift paths is repaired.
Sign-off of the shift mode holds ``scan_en`` at 1.

Glitch-free mux
~~~~~~~~~~~~~~~

``u_eng_mux`` takes ``sys_clk`` and ``ch_clk`` from their port buffers, ahead of
the root test muxes (``u_sys_test_mux``, ``u_ch_test_mux``), so that its
``ch_clk`` input sits about 30 ps from the pin. It is the usual pair of
cross-coupled enables:

* The select is ``ENG_SEL`` and ``FORCE_SYS`` of ``CLOCK_CTRL``, in the
  ``sys_clk`` domain.
* Each side's enable requires its own selection and the other side's enable to
  be off. It passes a two-flop synchronizer into its own clock and is applied
  through an ICG (``u_gate_sys``, ``u_gate_ch``). The ICG's latch changes only
  while its clock is low, so neither output phase is ever shortened, and a
  switch stops the old source within 3 of its cycles and starts the new one
  within 3 of its cycles after that.
* The ``ch_clk`` side (its enable and synchronizer flops) is cleared
  asynchronously by ``sys_rst_n`` and by ``FORCE_SYS``, and by nothing else.
  A clear gate after ``u_gate_ch`` closes with the clear, because a clock
  stopped high holds the ICG's latch shut on an enable of 1.
* ``FORCE_SYS`` first withdraws the ``ch_clk`` selection and clears the side
  only 32 ``sys_clk`` cycles later. A ``ch_clk`` that is in fact still running
  has by then been stopped by the handshake, so the forced clear never cuts a
  pulse.
* After the clear is released, the clear gate stays closed until two flops on
  falling ``ch_clk`` edges, cleared together with the side, show that the
  latch has been transparent with the cleared enable. A ``ch_clk`` still
  stopped high therefore cannot reach ``eng_clk`` when the clear ends.
* The two gated clocks are combined by two inverting stages (NAND2 into NAND2,
  the first of them on the ``ch_clk`` side being the clear gate), and the test
  muxes are built the same way. The rise and fall mismatch of one stage then
  cancels in the next, as in the inverter pairs of the trees.
* ``u_eng_test_mux`` follows the combining gate, and its output is
  ``eng_clk``.

The mux's own flops are clocked from the port buffers, like its gates, because
their timing against the ICGs must not depend on the trees. They do not see
``scan_clk`` and are left off the chains, the one exception to full scan. In
test mode ``u_eng_test_mux`` bypasses the mux. The capture's enable is qualified in the ``eng_clk`` domain by
a synchronized copy of ``STATUS.ENG_ON_CH``.

A clear acts at once. A ``sys_rst_n`` asserted while ``eng_clk`` runs from a
running ``ch_clk`` can therefore shorten the ``eng_clk`` high phase that is in
progress. The capture or run then in progress is discarded by the reset
anyway, but the macro write of that cycle can land on any word of its macro.
*Adare-WPC integration*, Resets, gives the rule that avoids this.

Activity detector
~~~~~~~~~~~~~~~~~

A flop toggled by every rising ``ch_clk`` edge is sampled into ``sys_clk`` by a
two-flop synchronizer. A change marks ``ch_clk`` present at once. Sixteen
``sys_clk`` cycles without a change mark it absent and raise ``CH_CLK_LOST``.
A channel reset, seen through its own synchronizer, holds the detector at
absent without raising the event. After ``sys_rst_n`` the detector starts as
present, so that a request waiting at the end of the reset is not refused
before the first activity can arrive. A ``ch_clk`` with a period above 16 ``sys_clk`` cycles (15 ns) is
therefore taken as stopped.

Resets
------

Both resets are asserted asynchronously and released through a reset
synchronizer in each domain. ``sys_rst_n`` also drives the ``eng_clk`` reset
synchronizer, which is clocked by ``eng_clk``.

=============  ==================================================  ========================
Reset          Clears                                              Leaves alone
=============  ==================================================  ========================
``sys_rst_n``  register port, local registers, sticky status, the  memory contents, write
               bridge's ``sys_clk`` and ``eng_clk`` sides, every   path, capture input
               ``eng_clk`` flop (capture control, banks,           flops, the bridge's
               broadcast, results, lanes), the mux's ``ch_clk``    ``ch_clk`` side
               side, so ``eng_clk`` returns to ``sys_clk``
``ch_rst_n``   write path, capture input flops, the bridge's       the mux, every
               ``ch_clk`` side, activity detector. ``wr_gate``     ``eng_clk`` and
               and ``wr_trans`` are forced low at once, and an     ``sys_clk`` flop, memory
               armed capture ends with ``CAPTURE_ABORT``.          contents
=============  ==================================================  ========================

No port takes a transfer while the logic behind it is in reset. The register
port takes no request while ``sys_rst_n`` is low, channel accesses are refused
while the channel is in reset, ADC samples are ignored, and the write symbols
are held off.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum covers every clock switch, pipeline and handshake that the reset
must clear, counted one after another, which overstates them.

``sys_rst_n``, in ``sys_clk`` cycles:

======  ==========================================================================
Cycles  Step
======  ==========================================================================
4       ``CLOCK_CTRL`` is reset and the mux starts ``sys_clk``, the ``ch_clk`` side
        being cleared at once
4       the ``eng_clk`` reset synchronizer reaches every ``eng_clk`` flop, through
        the lanes' boundary register
12      the bridge's ``ch_clk`` side finishes an access in flight (4 ``ch_clk``
        cycles), sees the request fall and lowers its acknowledge (3), and the
        ``sys_clk`` side sees that (3), with a ``ch_clk`` cycle of 1.25
        ``sys_clk`` cycles at 850 MHz
20      sum
======  ==========================================================================

The event toggles of the ``eng_clk`` domain settle within the same 20 cycles.
The specification's 32 cycles leave 12 cycles of margin.

``ch_rst_n``, in cycles of a running ``ch_clk``:

======  ==========================================================================
Cycles  Step
======  ==========================================================================
2       the channel reset synchronizer and its fan-out
4       the write-path pipeline, four stages
7       the bridge's ``ch_clk`` side, where the ``sys_clk`` side sees
        ``CH_IN_RESET`` (4 ``sys_clk`` cycles), refuses and withdraws a waiting
        request (2), and the channel side's request synchronizer takes the low
        request (2 ``ch_clk`` cycles)
13      sum
======  ==========================================================================

The specification's 16 cycles leave 3 cycles of margin. A slower ``ch_clk``
only shortens the ``sys_clk`` terms when counted in ``ch_clk`` cycles.
``wr_gate`` and ``wr_trans`` need no clock edge at all, because the raw reset
gates them after their output flops.

Mode changes
------------

Compute to capture.
  Firmware writes ``ENG_SEL`` = 1 while the capture and the engine are idle,
  ``FORCE_SYS`` is 0 and ``ch_clk`` is present, and waits for
  ``STATUS.ENG_ON_CH``. ``eng_clk`` pauses for a few cycles and has no short
  phase. ``ARM`` is refused until the capture sees the mux on ``ch_clk``.

Capture to compute.
  Firmware writes ``ENG_SEL`` = 0 once no capture is armed or clearing and no
  run is in progress. A select write at any other time is refused, because a
  switch mid-capture would sample the ``ch_clk`` input flops on 941 ps edges,
  and a switch mid-pass would stall the lanes.

``ch_clk`` stops in capture mode.
  ``eng_clk`` stops with it, high or low. The detector reports the loss within
  16 ``sys_clk`` cycles, and from then on channel and engine accesses are
  refused. Firmware writes ``FORCE_SYS`` = 1, which is accepted only while
  ``ch_clk`` is absent and also sets ``ENG_SEL`` to 0 whatever the engine is
  doing. 32 ``sys_clk`` cycles later the ``ch_clk`` side is cleared, the clear
  gate closes, ``eng_clk`` falls if it was high, and the ``sys_clk`` side
  starts within 3 ``sys_clk`` cycles of seeing the ``ch_clk`` side off. An armed capture ends with ``CAPTURE_ABORT`` once
  ``eng_clk`` runs. Firmware then writes ``FORCE_SYS`` = 0. ``sys_rst_n`` has
  the same effect on the mux.

``ch_clk`` stops in compute mode.
  ``eng_clk`` is unaffected. Channel accesses are refused and ``CH_CLK_LOST``
  is raised.

``ch_clk`` returns.
  The detector reports it present at its first edge. After a clear, the clear
  gate opens after two falling edges. A channel write refused while the clock
  was absent may take effect within 4 cycles of its return, so firmware writes
  the channel registers again. ``ENG_SEL`` = 1 is accepted again.

Channel reset in capture mode.
  The mux stays on ``ch_clk``. Samples are ignored, an armed capture ends with
  ``CAPTURE_ABORT``, and the accumulators keep what they had.

Into and out of scan shift.
  The tester raises ``test_mode`` with ``sys_rst_n`` and ``ch_rst_n`` held
  high. The root and ``eng_clk`` test muxes switch to ``scan_clk`` without
  protection against short phases, and the functional state is lost. After
  test, ``test_mode`` returns to 0 and both resets are applied for their
  minimum lengths with the clocks running. The memories' contents are then
  undefined.

Floorplan
---------

The floorplan follows the data flow. The ADC and the write-symbol receiver lie
east, the formatter and the register port west. The accumulator macros and
capture banks therefore sit at the east edge, the results macros and register
block at the west, and the eight lanes between them in two rows on either side
of a spine that carries the broadcast, the results return, configuration and
the write path's middle stages.

Core area
~~~~~~~~~

All figures are estimates. The outline will be set from the measured areas at
RTL freeze, when it joins the specification's limits.

=====================================================  =======================  ==========
Item                                                   Arithmetic               um2
=====================================================  =======================  ==========
accumulator macros                                     8 x 8.36 x 33.6          2,247
results macros                                         2 x 16.72 x 42.0         1,404
lane cells, 22,000 at about 0.1275 um2                 22,000 x 0.1275          2,805
lane footprint at 60%                                  2,805 / 0.60             4,675
eight lanes                                            8 x 4,675                37,400
top cells, 10,000 at about 0.16 um2                    10,000 x 0.16            1,600
top area outside the lanes at 52%                      (1,600 + 3,651) / 0.52   10,100
core                                                   37,400 + 10,100          47,500
=====================================================  =======================  ==========

The mean cell areas are estimates for a flop- and adder-heavy ASAP7 netlist,
larger at the top, where flops make up more of the cells. Lane utilization is
standard-cell area over the lane's core. Top utilization is top standard-cell
area plus SRAM area, over the top's core less the eight lane footprints. A
2.2:1 core of 47,500 um2 is 146.9 um high (47,500 / 2.2 = 21,590, whose root
is 146.9) and 323.2 um wide.

Regions
~~~~~~~

Coordinates are from the core's south-west corner, at the estimates.

==========  ===================  ===========================================================
Region      Extent (um)          Contents
==========  ===================  ===========================================================
West        x 0 to 20            results macros at the north and south ends, pins facing
                                 east (MY), and between them, around the spine's axis, the
                                 register block, bridge, results logic and NRZ input flops
Lane array  x 20 to 295.2        two rows of four lanes of 67.3 x 69.45 um, 2 um apart
                                 within a row
Spine       y 69.45 to 77.45     broadcast spine register (near x = 181), configuration,
                                 results return, write-path stages
East        x 295.2 to 323.2     accumulator macros in two columns of four with their pins
                                 facing each other (west column MY, east column R0), the
                                 capture banks and the broadcast's output register between
                                 them, ADC input and write-symbol output flops along the
                                 east edge, clock roots and the ``eng_clk`` mux
==========  ===================  ===========================================================

The lane height is (146.9 - 8) / 2 = 69.45 um, and its width 4,675 / 69.45 =
67.3 um. Four lanes and three 2 um gaps take 275.2 um, which leaves 48 um for
the end regions. The east region takes 28 um: two macro columns of 8.36 um,
8.6 um of bank channel between them, and about 2.7 um for the edge flops and
the gap to the array. Its columns are 4 x 33.6 = 134.4 um high, which leaves
12.5 um for the gaps between macros. The west region takes 20 um: a 16.72 um
macro and 3.3 um between its pins and the first lane for the registers that
face it. The two results macros use 84 um of its height, leaving a band of
about 60 um for the register block and its neighbours.

The north row is placed R0 with its pins on its south edge, and the south row
MX, so that every lane's pins face the spine. The spine is about 8 um wide,
within the specification's limit of 12 um for a channel between lanes. It
holds a few hundred flops and the repeaters of its long nets. Its east-west
routes use M2, M4 and M6 inside the channel (about 500 tracks in 8 um), and
the long ones may also run on M6 over the lanes. Each lane's ``eng_clk`` pin
is at the middle of its spine edge.

Power grid
----------

Lanes route M1 to M5. Their grid has followpin rails on M1 and M2 and straps on
M5, which also carry the lane's supply pins. The top routes up to M7. Its grid
is an M6 and M7 mesh over the whole core, joined to the lanes' M5 straps, to
the top's own rails through M5 straps, and to the SRAMs' M4 supply pins
through M5 straps over each macro.

The static drop, at most 3% on each rail, is shared out as 2% at the top
(12.6 mV at 0.63 V) and 1% inside a lane (6.3 mV), because the two drops add.
The macros are counted at 2.0 mW per two-port and 1.5 mW per single-port
macro, 8 x 2.0 + 2 x 1.5 = 19 mW in all. The 16 mW of the accumulator macros
is concentrated in the east region. Cell power comes from the workload run in
compute mode.

Clock trees
-----------

=====================================  ===========  ===================================
Tree                                   Target (SS)  Limit
=====================================  ===========  ===================================
``eng_clk``, mux input to the          310 ps       skew 100 ps over every ``eng_clk``
accumulator side                                    sink
``eng_clk``, mux input to the lanes    380 ps       insertion 595 ps from either mux
and the rest of the top                             input
``ch_clk`` at the top, port to sinks   330 ps       insertion 350 ps, skew 80 ps
``sys_clk`` at the top, port to sinks  300 ps       insertion 350 ps, skew 80 ps
capture input flops against the        10 ps apart  skew 80 ps
accumulator side, from ``ch_clk``
=====================================  ===========  ===================================

The accumulator side is the capture banks, the accumulator macros and the
broadcast's launch. The ``eng_clk`` skew is taken over every ``eng_clk`` flop and macro clock pin
of the top and the eight lanes together.

Capture-mode skew
~~~~~~~~~~~~~~~~~

In capture mode the input flops and the accumulator side share the ``ch_clk``
port buffer and part ways after it. The input flops' insertion cannot exceed
350 ps and is planned at 330 ps. The accumulator side must then land within
80 ps of them, between 250 and 410 ps from the port. It is taken from an early branch
next to the mux and planned at 30 + 310 = 340 ps, 10 ps after the input flops.
The remaining 70 ps cover the 5% derate on the two uncommon branches of about
300 ps each (about 30 ps), and the spread within each group of sinks, which
sit within about 15 um of each other in the east region.

``eng_clk`` skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator side is the earliest group of ``eng_clk`` sinks, at 310 ps
from the mux input, so every other sink must land by about 410 ps. Planning
the lanes and the rest of the top at 380 ps keeps 30 ps of the 100 ps for the
spread of each group. The 380 ps are spent as about 120 ps in the glitch-free
and test muxes, 110 ps in the trunk from the mux along the spine to the
farthest lane's clock pin (about 255 um), and 150 ps in a lane's own tree of
three or four levels. The insertion of 380 ps leaves 215 ps to the
specification's 595 ps. The accumulator side is delayed to match the input
flops rather than the lanes, because the capture skew limit is the tighter one.
Paths from the accumulator side to later sinks gain 70 ps of setup and need
that much more hold margin, and the reverse paths lose 70 ps of setup.

Duty cycle
~~~~~~~~~~

No ASAP7 buffer has matched rise and fall delays. At the fast corner a clock
buffer falls about 2 ps slower than it rises, so each buffer stage shortens the
low phase. The specification asks for no ``eng_clk`` phase shorter than 450 ps
at any lane, against the 470 ps half period of ``sys_clk``, which allows 20 ps
of loss from the pins to the lane flops. Eight buffers and the muxes would take
more than that. The roots, the mux output and the top's ``eng_clk`` trunk and
taps are therefore built from inverter pairs (CKINVDC), whose mismatch cancels,
the mux's combining gate and test muxes are inverting pairs, and each lane's
tree keeps to four levels.

=====================================================  ==========================
Stage                                                  Loss allowed at FF (estimate)
=====================================================  ==========================
lane tree, four buffer levels at 2 ps                  8 ps
top inverter pairs (roots, mux output, trunk, taps)    4 ps
ICG, combining gate and test muxes                     4 ps
margin                                                 4 ps
total                                                  20 ps
=====================================================  ==========================

The switch simulation measures the loss with the delays of each corner.

Scan
----

Scan is inserted after the floorplan and stitched by location. Every chain
stays within one clock tree, so no lockup latch is needed. Clock gates take
``scan_en`` on their test enable, and ``test_mode`` switches every tree to
``scan_clk``.

==========  =================  ==============================================
Chain       Tree               Flops
==========  =================  ==============================================
2k, 2k+1    lane k's eng_clk   ``u_lane<k>``, two chains a lane (k = 0 to 7)
16          sys_clk            register block, bridge sys side, detector
17          ch_clk             write path, capture input flops, bridge ch side
18, 19      top eng_clk        capture, broadcast, results, bridge eng side
==========  =================  ==============================================

The top's chain ports are ``scan_in[19:0]`` and ``scan_out[19:0]`` on the south
edge. The lanes' ``scan_in`` and ``scan_out`` pins are wired to chains 2k and
2k+1 in the RTL, where the outputs are tied to 0 until placement stitches them,
and so are ``scan_out[19:16]``. Chain lengths come from scan insertion and are
recorded in runs/. The SRAM macros are not on the chains.

Verification
------------

The specification and a reference model (``tb/adare_model.sv``) come before
the RTL. The top-level testbench is self-checking against the model and is
written from this manual and *Adare-WPC interface* by someone other than the
RTL's authors. Its runs together take under 40 seconds in the simulator.

=====================  ===========================================================
Run                    Covers
=====================  ===========================================================
``+test=regs``         register map, reset values, refused accesses, sticky status,
                       ``reg_irq`` in both modes
``+test=write_path``   sequence and NRZ sources, table lookup, gate, latency
``+test=capture``      windows of different lengths at several phases, start
                       positions, a window that closes early, 1,024 periods of
                       full-scale negative samples, a refused 1,025
``+test=compute``      back-to-back passes over all 16 phases from a random memory
                       start, dipulse and derivative weights, position 255
``+test=workload``     sustained captures and runs, ``pass_cycles`` and
                       ``pass_interval``, activity for power
``+test=resets``       each reset alone and both together, in mid-traffic, at the
                       minimum length, from a random state and in each cycle of a
                       transfer between clocks, an access in the first cycle after
                       each reset, ``ch_rst_n`` with ``ch_clk`` stopped high, low
                       and not yet started
``+test=clocks``       clock selection, refused switches in each busy state,
                       ``ch_clk`` stopped high and low in capture mode, recovery
                       by ``FORCE_SYS`` and by ``sys_rst_n``
``+test=collide``      results and accumulator reads during a run, accumulator
                       reads during a capture, torn 40-bit reads, status clears
                       against events
=====================  ===========================================================

The lane has its own bench (``tb/adare_lane_tb.sv``). The sign-off command runs
the testbench on the RTL and on the netlists, and measures mutants from the
first landing whose testbench passes and coverage from RTL freeze on.

The project's own scripts cover what the sign-off command does not measure.

==============================  ==================================================
Script                          Measures
==============================  ==================================================
scan shift simulation           a pattern through each of the 20 chains of the
                                final netlist
four-state reset simulation     no control output unknown after each reset, from
                                an unknown start
flat timing                     every level's final netlist and parasitics linked
                                and timed together, in every mode and corner
skew and insertion              the limits of the clock-tree table at every corner,
                                on the flat design
switch simulation               50 source switches at random phase, gate level with
                                the delays of each corner, shortest ``eng_clk``
                                phase at every lane's clock pin and leaf flops
SLVT share                      against the specification's limit of 28% of cells
utilization and channel width   60% in the lanes, 52% at the top, channels of at
                                most 12 um, the outline
NRZ latency                     four ``ch_clk`` cycles from ``nrz_data`` to the
                                write-symbol pins, in the final netlist
==============================  ==================================================

A further script in CI holds the placed design and the flow's settings to the
floorplan and scan targets: utilization, keep-outs, pin sides, macro
orientation, chains and routing layers.

Sign-off
--------

The sign-off command is configured in ``signoff/adare_lane.toml`` and
``signoff/adare_wpc.toml``. Each includes the specification's limits for its
level, which are locked. The lane is run first, then the top. ``make
signoff`` rebuilds every level from a clean checkout to GDS and runs the
command and the scripts above. The design is signed off when one such run
gives SIGNOFF PASS at every level and every script passes. Until then each miss
stands in ``signoff/pending`` with its figure.

CI runs the command's lock, design and bench checks, the flow through global
placement of the lane, an equivalence proof of that netlist against the RTL,
and the command's early checks on every level. The flow fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply.
