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
Sizes, the outline and the lane's timing are measured, and each figure names
the run that gave it (``runs/``). Figures still marked as estimates rest on the
typical-only SRAM models or wait for a run.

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
cycle, and broadcasts them to the eight lanes. Each lane holds four regressors
(``REGRESSORS`` in ``adare_pkg``), so a pass serves 32 regressors. A regressor
weights each averaged sample by the pattern class at its lag, multiplies, and
accumulates the products of the pass in 40 bits.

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
C0     ``ch_clk``   input flops on ``adc_sample``, ``adc_phase``, ``adc_valid``,
                    and a flag that marks the cycle of a channel reset
C1     ``eng_clk``  window tracking, pattern position, samples owed to the window
C2     ``eng_clk``  word, field mask and aligned samples, the word address going
                    straight to the macro, which registers it as its read address
C3     ``eng_clk``  select, 16-bit add, masked write, forwarding register
=====  ===========  ===========================================================

The critical path is C3, from the macro's read clock through the add to its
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

The estimate leaves 316 ps for the derate on the logic and the spread of the
bank flops' clock around the macro's clock pin. Placed, the path met by 0.1 ps
with ideal clocks (top-place-01): 240 ps of macro read, then the forwarding
select, an eight-stage ripple carry and the final XOR, 621 ps of logic in all.

The path from C0 to C1 crosses from ``ch_clk`` to ``eng_clk``. In capture mode
both come from the ``ch_clk`` port and the path is synchronous, with the skew
limit derived under Clock trees. In compute mode the capture is idle, so the
path is a crossing with a static enable, and the constraints give it a bounded
delay.

Broadcast and lane
~~~~~~~~~~~~~~~~~~

The pass sequencer issues one word read a cycle. The word travels in register
hops of at most 150 um each, because a 64-bit bus that fans out to eight lanes
cannot cross the array in one 941 ps cycle.

=====  ==============================================  ================================
Edge   Register                                        Distance to the next (estimate)
=====  ==============================================  ================================
t      read request in ``adare_broadcast``             next to the macros
t+1    read address, inside macro w mod 8              up to 80 um
t+2    macro output register, after the word select    about 100 um
t+3    spine register (``lane_bc_*``)                  up to about 100 um
t+4    lane input register
t+5    weight select and sample registers
t+6    four 8 x 16 product registers
t+7    40-bit accumulator (sum of four products)
t+8    hold registers and ``res_done``
=====  ==============================================  ================================

Coordinates are from the core's south-west corner (Floorplan). The hop from the
macros' output register, in the bank channel near x = 245 um, to the spine
register and on to the farthest lane's pins, near x = 44 um, is shortest when
the spine register sits halfway, near x = 145 um. That gives hops of about
100 um and keeps about 50 um of the 150 um allowance. The lane keeps 30% of the
period between its pins and its boundary registers, and leaves 70% (659 ps at
941 ps) to the top for the hop from the spine register.

The regressor spends three register stages because about 775 ps of logic fits a
cycle at the slow corner, while an 8 x 16 multiply takes about 770 ps and the
four-product sum and 40-bit accumulate about 500 ps more. The weight select is
registered a cycle ahead of the multiply, the products are registered, and the
sum and accumulate take the next stage. The multiply stage has the least
margin in the lane. In compute mode at SS it has +17.9 ps placed
(lane-place-01) and +44.9 ps at sign-off (release-1.2).

The accumulator's low 26 bits are as wide as a sum of four products and load
with every word. The 14 bits above them only take the low part's carry or
borrow, so they load only when there is one and at the first word of a pass.
Their bits copy the sign of the running sum, and their clock gate opens in
about 8% of the workload's words (*Lane power 01*).

Results
~~~~~~~

When a lane reports ``res_done``, the results unit steps ``res_sel`` through the
regressors. Each select is held for nine cycles, in eight of which one lane's
sum is written into the macro of the pass's phase. The ninth is left free for
firmware. The 32 sums of a pass are written within 40 cycles, well inside the
64 cycles before the next pass loads the hold registers. The return from a
lane's output register to the results unit is a single hop of up to 215 um
(lane 3's column to the west band) with the whole cycle available.

Write path
~~~~~~~~~~

=====  ===========  ==============================================================
Edge   Place        Work
=====  ===========  ==============================================================
n      west edge    input flops on ``nrz_data`` and ``nrz_gate``, sequence generator
n+1    spine        sequence step, source select, bit history
n+2    spine        transition flags, table lookup (the ``PRECOMP`` registers sit here)
n+3    east edge    gate and flag masking into the output flops, then ``wr_gate`` and
                    ``wr_trans`` ANDed with the raw ``ch_rst_n``
=====  ===========  ==============================================================

The three register-to-register hops share the 272 um between the west and east
pins, about 90 um each, and carry little logic in a 941 ps cycle. Their routes
run in the spine. Bits sampled at edge n leave the pins from edge n+3, four
cycles after the formatter launched them.

Register port and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The register port is sampled into flops next to its west pins before any
decode, because its input budget leaves too little of the cycle for the read
multiplexer. Local registers answer within 4 ``sys_clk`` cycles. Accesses to
the ``ch_clk`` and ``eng_clk`` domains cross a four-phase request and
acknowledge bridge with two-flop synchronizers and held data. The target side
drives a local bus (one for each domain) that the units answer with a one-cycle
acknowledge. Completion and error events travel back as toggles through
``adare_sync`` and set the sticky status bits whose masked OR is ``reg_irq``.

The bridge refuses a channel access while ``ch_clk`` is absent or the channel
is in reset, and an engine access while ``ch_clk`` is absent and the mux is on
``ch_clk``. An access that is already waiting when the condition arises is
refused too. An engine access made while the mux's ``ch_clk`` side is being
cleared (after ``FORCE_SYS`` or ``sys_rst_n``) waits for the switch instead,
since the clear ends with ``eng_clk`` on ``sys_clk``. A request that has
already crossed into the stopped domain cannot be withdrawn, which is why a
refused write may still take effect when the clock returns (*Adare-WPC
interface*, Resets and clocks).

Pass timing
~~~~~~~~~~~

A pass takes 64 cycles to read its words, plus the fill of the pipeline above.
Word 63 is requested 63 cycles after word 0 and reaches the hold registers
eight edges later, so the last sum of a pass is held 71 cycles after its
start, which is under 64 + 16 and meets the limit of 79. Passes follow each
other with no gap, every 64 cycles. The workload run prints ``FIGURE
pass_cycles N``, the largest number of ``eng_clk`` cycles from a pass's start
to the last of its sums reaching the hold registers, and ``FIGURE
pass_interval N``, the cycles between the starts of back-to-back passes. The
run measures 71 and 64.

Clocks and modes
----------------

======== ================================================== ======== ================
Clock    Source                                             Period   Setup / hold
                                                                     uncertainty
======== ================================================== ======== ================
sys_clk  SoC core PLL                                       941 ps   30 / 10 ps
ch_clk   channel synthesizer, asynchronous to sys_clk       941 ps   35 / 10 ps
eng_clk  glitch-free mux output (generated clock)           source   30 / 10 ps
scan_clk tester                                             10 ns    30 / 10 ps
======== ================================================== ======== ================

``ch_clk`` runs at up to 1.0625 GHz, the engine's own rate, and every ``ch_clk``
path is timed at that rate (see *Speed grade*). A zone with a slower word clock,
down to a period of 10 ``sys_clk`` cycles (9.41 ns), is served by the same
layout.

============  ==========================  ============  ======================================
Mode          ``test_mode``, ``scan_en``  ``eng_clk``   Case analysis
============  ==========================  ============  ======================================
compute       0, 0                        ``sys_clk``   ``test_mode`` 0, ``u_gate_ch`` enable 0
capture       0, 0                        ``ch_clk``    ``test_mode`` 0, ``u_gate_sys`` enable 0
shift         1, 1                        ``scan_clk``  ``test_mode`` 1
scan_capture  1, free                     ``scan_clk``  ``test_mode`` 1
============  ==========================  ============  ======================================

Power is taken in compute mode. In capture mode the lanes are idle and
clock-gated, and in shift mode every tree carries ``scan_clk``.

Case analysis holds only the deselected gate's enable at 0. The selected gate's
enable is left free, because the timer passes no rising edge through a clock
gate whose enable is held at 1. For the same reason the flow leaves ``scan_en``
free and sets only ``test_mode``, so that hold on the shift paths is repaired.
Sign-off of the shift mode holds ``scan_en`` at 1. The scan capture mode
(``scan_capture``) leaves it free, as the flow's shift mode does, because
``scan_en`` falls before the capture pulse and rises after it: the capture
cycle's paths and ``scan_en``'s own paths are timed together.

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
* The ``ch_clk`` side (its synchronizer, enable and ``ch_on`` flops) is
  cleared asynchronously, and only by a clear that ``sys_rst_n`` or
  ``FORCE_SYS`` requests. A clear gate after ``u_gate_ch`` closes with the
  clear of ``ch_on``, because a clock stopped high holds the ICG's latch shut
  on an enable of 1.
* A clear request withdraws the ``ch_clk`` selection at once and keeps it
  withdrawn until the clear has run out, so a ``ch_clk`` that still runs is
  stopped by the handshake. A request already made to the ``ch_clk`` side is
  held until that side has answered or the clear reaches its 32nd cycle, so
  the ``sys_clk`` side cannot start while the ``ch_clk`` side may still
  open. The clear itself comes from a
  chain of 32 flops that fills with ones, in two steps. At the 24th
  (``ENABLE_CLEAR``) the synchronizer and enable flops are cleared. The ICG's
  latch takes the cleared enable only while ``ch_clk`` is low, so a high phase
  under way ends on its own falling edge and no later rising edge passes.
  Only a rising edge that meets the latch within its setup and hold window
  of the cleared enable can come out short. That needs a ``ch_clk`` whose
  first or second returning rising edge lands within some tens of
  picoseconds of the clear, and it is not simulated. At
  the 32nd (``CLEAR_DELAY``) the clear gate closes and ``ch_on``, which the
  ``sys_clk`` side watches through ``u_on_sync``, is cleared, so the
  ``sys_clk`` side may start. A high phase that is still passing then has
  lasted 8 ``sys_clk`` cycles (7.5 ns), longer than that of any supported
  ``ch_clk``, so the clear gate ends only a clock stopped high. Once started,
  the delay runs to its end even if the request falls again. The chain has no
  reset and reaches a known state within the shortest ``sys_rst_n``.
* A ``ch_clk`` that returns before the 24th cycle is stopped by the handshake
  within two of its rising edges, and ``eng_clk`` may then move to ``sys_clk``
  before the 32nd. One that returns later passes nothing.
* After the clear is released, the clear gate stays closed until two flops on
  falling ``ch_clk`` edges, cleared together with ``ch_on``, show that the
  latch has been transparent with the cleared enable. A ``ch_clk`` still
  stopped high therefore cannot reach ``eng_clk`` when the clear ends.
* The two gated clocks are combined by two inverting stages (a NAND2 on each
  side, the one on the ``ch_clk`` side being the clear gate, into the NAND3
  ``u_combine``), and the root test muxes are built the same way. The rise and
  fall mismatch of one stage then cancels in the next, as in the inverter
  pairs of the trees.
* The third input of ``u_combine`` is ``scan_clk`` through a NAND2 with
  ``test_mode``. In scan test both functional stages are held high, so
  ``eng_clk``, the output of ``u_combine``, follows ``scan_clk`` whatever the
  mux's own registers do.

The mux's own flops are clocked from the port buffers, like its gates, because
their timing against the ICGs must not depend on the trees. They do not see
``scan_clk`` and are left off the chains, the one exception to full scan. In
test mode the combining gate passes ``scan_clk`` alone. The capture's enable is
qualified in the ``eng_clk`` domain by a synchronized copy of
``STATUS.ENG_ON_CH``, which is forced low by ``leaving``, a ``sys_clk`` flop of
the mux that rises in the cycle after a clear is requested.

The same copy gates every use of the capture's input flops, so from the cycle
after ``leaving`` rises no ``eng_clk`` edge takes anything from them, whichever
clock gives it. An armed capture therefore ends with ``CAPTURE_ABORT`` on the
first ``eng_clk`` edge after ``leaving`` rises on a ``FORCE_SYS`` write, which
is the first pulse of a ``ch_clk`` that returns before the 24th cycle, or else
the first ``sys_clk`` edge.

Because the clear waits, a ``sys_rst_n`` asserted while ``eng_clk`` runs from a
running ``ch_clk`` moves ``eng_clk`` to ``sys_clk`` by the handshake, with no
short phase, and the memories keep their contents. With ``ch_clk`` stopped,
``eng_clk`` runs from ``sys_clk`` within 40 ``sys_clk`` cycles of the
assertion or of the ``FORCE_SYS`` write (*Adare-WPC interface*, Local
registers).

Activity detector
~~~~~~~~~~~~~~~~~

A flop toggled by every rising ``ch_clk`` edge is sampled into ``sys_clk`` by a
two-flop synchronizer. A change marks ``ch_clk`` present at once. Sixteen
``sys_clk`` cycles without a change mark it absent and raise ``CH_CLK_LOST``.
A ``ch_clk`` with a period above 16 ``sys_clk`` cycles (15 ns) is therefore
taken as stopped. A channel reset, seen through its own synchronizer, holds the
detector at absent without raising the event.

The detector and that synchronizer take no reset and run through ``sys_rst_n``.
From any start they show the channel's state within 19 cycles, which the 32 of
the shortest ``sys_rst_n`` cover, so the first access after the reset sees it.
A request held across the end of the reset is refused only if the channel is in
fact absent or in reset. A channel that is absent, and not in reset, when
``sys_rst_n`` ends raises ``CH_CLK_LOST`` in the first cycle after it, because
the reset has cleared the bit.

Synchronizers
~~~~~~~~~~~~~

Every signal that crosses between clocks, other than the asynchronous resets
and clears and the mux's ``leaving`` flag, enters its new domain through one of
these two-flop synchronizers or through held data that one of them qualifies.
Only their first stages may sample a changing input, and the switch simulation
allows timing-check violations there alone. ``leaving`` reaches the capture
without a synchronizer. It rises only under ``sys_rst_n``, with the engine in
reset, or after a ``FORCE_SYS`` write, which is accepted only while ``ch_clk``
is absent, and it falls only after the clear, when ``eng_clk`` does not run
from ``ch_clk``. Only a ``ch_clk`` that comes back within the detector's
latency (3 ``sys_clk`` cycles) before such a write, or in the cycle after it,
can give the capture an ``eng_clk`` edge close to the rise. That one edge can
then see it change, and the capture may end without its event.

================================================  ===========  ==========================================
First stage                                       Into         Carries
================================================  ===========  ==========================================
``u_clock_ctrl.u_eng_mux.ch_request_sync``        ``ch_clk``   the mux's request for the ``ch_clk`` side
``u_clock_ctrl.u_eng_mux.u_on_sync.stage``        ``sys_clk``  the ``ch_clk`` side's gate state
``u_clock_ctrl.u_eng_on_ch_sync.stage``           ``eng_clk``  ``STATUS.ENG_ON_CH``
``u_clock_ctrl.u_sys_reset_sync.stage``           ``sys_clk``  release of ``sys_rst_n``
``u_clock_ctrl.u_ch_reset_sync.stage``            ``ch_clk``   release of ``ch_rst_n``
``u_clock_ctrl.u_eng_reset_sync.stage``           ``eng_clk``  release of ``sys_rst_n``
``u_clock_ctrl.u_eng_ch_reset_sync.stage``        ``eng_clk``  the channel reset
``u_regs.u_activity_sync.stage``                  ``sys_clk``  the activity detector's toggle
``u_regs.u_ch_reset_sync.stage``                  ``sys_clk``  the channel reset
``u_regs.u_busy_sync.stage``                      ``sys_clk``  busy flags of the engine and channel
``u_regs.u_event_sync.stage``                     ``sys_clk``  completion and error toggles
``u_regs.u_ch_requester.u_ack_sync.stage``        ``sys_clk``  the channel bridge's acknowledge
``u_regs.u_eng_requester.u_ack_sync.stage``       ``sys_clk``  the engine bridge's acknowledge
``u_ch_target.u_req_sync.stage``                  ``ch_clk``   the channel bridge's request
``u_eng_target.u_req_sync.stage``                 ``eng_clk``  the engine bridge's request
================================================  ===========  ==========================================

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
               broadcast, results, lanes), the mux's ``ch_clk``    ``ch_clk`` side, the
               side, so ``eng_clk`` returns to ``sys_clk``         activity detector and
                                                                   its channel reset
                                                                   synchronizer
``ch_rst_n``   write path, capture input flops, the bridge's       the mux, every
               ``ch_clk`` side. It holds the activity detector     ``eng_clk`` and
               at absent. ``wr_gate`` and ``wr_trans`` are forced  ``sys_clk`` flop, memory
               low at once, and an armed capture ends with         contents
               ``CAPTURE_ABORT``.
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
7       a switch to ``ch_clk`` already under way finishes first, since the
        request is held until the ``ch_clk`` side has answered: its enable
        passes the synchronizer (4) and the answer returns (3)
8       the mux hands ``eng_clk`` back to ``sys_clk`` by its handshake: the
        request falls (1), the ``ch_clk`` side stops within 3 ``ch_clk`` cycles
        (4) and ``sys_clk`` starts within 3
4       the ``eng_clk`` reset synchronizer reaches every ``eng_clk`` flop, through
        the lanes' boundary register
19      longest chain
======  ==========================================================================

In parallel, the bridge's ``ch_clk`` side finishes an access in flight (4
``ch_clk`` cycles), sees the request fall and lowers its acknowledge (3), and
the ``sys_clk`` side sees that (3): 10 cycles with a ``ch_clk`` cycle of one
``sys_clk`` cycle, 12 at 850 MHz. The event toggles of the ``eng_clk`` domain
settle within the mux's chain. Counted one after another, as release 2.0
did, the steps take 29 cycles at 1.0625 GHz and 33 at 850 MHz, but the
bridge does not wait for the mux, so the longest chain of 19 cycles is what
the reset must cover. At slower ``ch_clk`` periods the bridge's part grows
(73 cycles at 9.41 ns), and the reset need not cover it. After a reset the
bridge's ``sys_clk`` side starts no request before it has seen the
acknowledge low, and the ``ch_clk`` side acknowledges an access only while
its request is still up. An access left in flight on the ``ch_clk`` side
therefore completes without an acknowledge, and its late answer cannot
complete the first access after the reset. The specification's 32 cycles leave 13 cycles of
margin on it. With ``ch_clk``
stopped, the switch waits for the clear, 32 cycles after the assertion, and
can come after a reset of the minimum length has ended. The clear still runs
to its end, and the ``eng_clk`` reset synchronizer, asserted at once, holds
every ``eng_clk`` flop in reset until the second edge of the returned clock.

``ch_rst_n``, in cycles of a running ``ch_clk``:

======  ==========================================================================
Cycles  Step
======  ==========================================================================
2       the channel reset synchronizer and its fan-out
4       the write-path pipeline, four stages
8       the bridge's ``ch_clk`` side, where the ``sys_clk`` side sees
        ``CH_IN_RESET`` (4 ``sys_clk`` cycles), refuses and withdraws a waiting
        request (2), and the channel side's request synchronizer takes the low
        request (2 ``ch_clk`` cycles), with a ``ch_clk`` cycle of one
        ``sys_clk`` cycle
14      sum
======  ==========================================================================

The specification's 16 cycles leave 2 cycles of margin at 1.0625 GHz. A
``ch_clk`` slightly faster than ``sys_clk`` (930 ps) adds at most one cycle to
the ``sys_clk`` terms, and a slower one only shortens them when counted in
``ch_clk`` cycles.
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
  ``eng_clk`` stops with it, high or low. The loss is reported at most 21
  ``sys_clk`` cycles after the last rising ``ch_clk`` edge, and from then on
  channel and engine accesses are refused. Firmware writes ``FORCE_SYS`` = 1,
  which is accepted only while ``ch_clk`` is absent and also sets ``ENG_SEL``
  to 0 whatever the engine is doing. An armed capture ends on the first
  ``eng_clk`` edge after the mux's ``leaving`` rises, with ``CAPTURE_ABORT``.
  24 ``sys_clk`` cycles
  after the write the ``ch_clk`` side's enable is cleared. At 32 the clear gate
  closes, ``eng_clk`` falls if it was high, and the ``sys_clk`` side starts
  within 3 ``sys_clk`` cycles of seeing the ``ch_clk`` side off. Engine
  accesses made after the write wait for the switch. Firmware then writes
  ``FORCE_SYS`` = 0. ``sys_rst_n`` has the same effect on the mux.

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

Speed grade
-----------

Release 3.0 times ``ch_clk`` and the capture mode's ``eng_clk`` at 941 ps
(1.0625 GHz), the engine's own period, in capture and compute at the top and in
every functional mode of the lane. One layout then serves every zone whose word
clock period is from 941 ps to 9.41 ns (*Units that depend on the clock
ratio*). The port budgets (470, 590, 650 and 520 ps, minimum 0, from the mean
arrival), the uncertainties and every other target are those of release 2.0.
The testbench stays that of release 2.0 and runs ``ch_clk`` at 1176 ps, a
slower zone; benches of their own repeat the checks that depend on the period
at 941 ps and at 930 ps (below).

Budget at 941 ps
~~~~~~~~~~~~~~~~

The release 2.0 layout was timed against the 941 ps constraints before any
change (run speed-grade-01-base, sign-off's extraction, worst path of each
class at SS). The first column is the same layout against release 2.0's
constraints. Hold does not depend on the period and is unchanged. The
write-symbol outputs' first figure is the 941 ps figure plus 235 ps, since
the same flop-to-pin path binds and its slack moves with the period.

=============================================  ========  =========  ========  =============================================
Path class, capture mode                       2.0 (ps)  941 (ps)   Aim (ps)  Fix
=============================================  ========  =========  ========  =============================================
NRZ inputs to ``nrz_in`` and ``gate_in``       +185.5    -49.5      +30       flops on the spine, hold delay in wire
ADC inputs to the capture input flops          +343.4    +108.4     +108      none
write path, register to register               +547.9    +312.9     +313      none
write-symbol outputs                           +352.3    +117.3     +117      none
``ch_rst_n`` to ``wr_gate`` and ``wr_trans``   +178.1    +178.1     +178      none (a 941 ps bound in both)
capture input flops to the accumulator side    +334.1    +99.1      +99       none
read-modify-write of the accumulator macros    +263.4    +28.4      +28       none (compute mode's figure in 2.0)
mux clear gate, falling-edge launch            +430.1    +312.6     +312      none
mux and its synchronizers, ``sys_clk`` side    +184.9    +184.9     +185      none
bridge, channel side                           +479.0    +244.0     +244      none
activity detector toggle                       +790.4    +775.1     +775      none
``eng_clk`` to the lanes and the broadcast     +316.8    +153.5     +153      none
=============================================  ========  =========  ========  =============================================

In compute mode ``ch_clk`` moves from 1176 to 941 ps as well, so the NRZ
inputs (-49.5 ps), the write path and the bridge's channel side read the
same figures there. The read-modify-write binds at +28.4 ps in both modes,
as it did in compute mode in release 2.0. Only the NRZ inputs fall short.
Release 3.0's layout reads +26.8 ps at the NRZ inputs and +18.7 ps at the
read-modify-write, which binds (*Speed grade 01*).

NRZ input window
~~~~~~~~~~~~~~~~

The formatter's bits arrive 650 ps after the mean ``ch_clk`` arrival at the
registers and are taken by five flops beside the west pins. With :math:`d`
the path from the pin to the flop, :math:`c` the flop's clock and :math:`r`
the reference register's (the one nearest the mean), setup at SS and hold at
FF are

.. math::

   s_{setup} = 941 - 35 - t_{su} - 650 - d_{max} + (c_{early} - r_{late})

   s_{hold} = d_{min} - t_h - 10 - (c_{late} - r_{early})

The release 2.0 layout reads, in ps:

=======  ======  ======  ======  =======  ======================  ===========
Corner   d       t       c       r        c - r                   Slack
=======  ======  ======  ======  =======  ======================  ===========
SS max   221.1   17.5    261.4   328.3    -66.9                   -49.5
FF min   96.4    5.2     214.5   164.3    +50.2                   +31.1
=======  ======  ======  ======  =======  ======================  ===========

The flops hung on a leaf of the spine's tree 100 um west of the spine's tap,
behind three long wires. Wire delay hardly changes between corners while
cell delay halves, so their clock landed 35 ps before the mean at SS and
30 ps after it at FF. The late clock at FF called for three hold cells
(62 ps at FF, 148 ps at SS) that left 31 ps of hold margin and cost the
setup window its last 50 ps.

The window is narrow whatever the clock does. The reference's clock is
taken late at SS and early at FF, the flop's early at SS and late at FF, and
no reconvergence credit is given against a reference pin, so the two
differ by about 70 ps at SS even on the same branch. A ps of clock delay
added to the flops gains a ps of setup at SS and loses 0.8 to 0.9 ps of hold
at FF, and a hold cell gives a ps of hold at FF for 2.1 to 2.4 ps of setup at
SS. Sign-off's port-skew check also holds every ``ch_clk`` port register
within 47 ps (5%) of their mean arrival, which bounds how early the flops may
be clocked. Own clock branches for the five flops (trunks of pairs from the
root pair, stacks of pairs, hold-buffer cells as clock delay) were built and
timed first (*Speed grade 01*). Those that met the port-skew check left
between -20 and +5 ps of setup after hold repair.

The fix puts the hold delay in wire. The five flops stand in a placement
region of their own on the spine, 105 to 113 um east of their pins
(``TOP_NRZ_CELLS``, ``TOP_NRZ_SPINE_X``), and hang on the spine's tree at the
mean arrival like their neighbours of the write path. The wire from the
input buffer at the pin gives the fast corner's hold delay. A wire's delay
is the same at every corner, so each ps of hold that it buys costs about a
ps of setup instead of more than two. Regions at 35, 55, 80, 105 and 130 um
read -0.8, +4.7, +14.7, +35 and +23 ps of setup at the NRZ inputs with hold
met, the last because the router then buffers the wire. The budget and its
reference stay as they are.

The mux at equal periods
~~~~~~~~~~~~~~~~~~~~~~~~

At 941 ps both halves of a ``ch_clk`` period are 470.5 ps, so the ``ch_clk``
side now has the 20 ps allowance of *Duty cycle* that only the ``sys_clk``
side used before. The two sides are built alike: an inverter pair at the
pin, an ICG, a NAND2 (on the ``ch_clk`` side the clear gate) and the shared
NAND3, so each side's rise and fall mismatch cancels over its pairs of
inverting stages as on the ``sys_clk`` side, which lost 7.5 to 11.5 ps in
release 2.0's switch simulation. The switch simulation runs at 941 ps as
well as at the locked bench's 1176 ps, at SS, TT and FF, with the sources at
a 50% duty cycle. A gate-level run at 930 ps would test a half period that
the layout is not timed for, so it is kept out of the checks.

Units that depend on the clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sys_clk`` and ``ch_clk`` are asynchronous, so ``ch_clk`` may now run
slightly faster than ``sys_clk``. Each unit below was checked against that
case on the RTL, where 930 ps stands for a ``ch_clk`` faster than
``sys_clk`` by any small amount. The grade bench reruns the whole
self-checking top-level bench with ``ch_clk`` at 1176, 941 and 930 ps, and
directed checks sweep the phase between the clocks (``make
grade-checks``, *Grade benches 01*). The switch and latency checks have
grade runs of their own at 941 ps.

=================================  ==============================================  ======================================
Unit                               Dependence on the ratio                         Test at 941 and 930 ps
=================================  ==============================================  ======================================
activity detector                  a toggle at half the ``ch_clk`` rate sampled    grade bench, clock loss and return
                                   by ``sys_clk``; at 930 ps it misses one         steps
                                   change in about 85 samples, and only 16
                                   samples without a change read absent
event toggles                      each event flips a toggle in ``eng_clk``;       grade bench, event steps, and an
                                   two of one kind within one ``sys_clk`` cycle    overflow burst at equal periods
                                   would cancel. ``OVERFLOW`` could come in
                                   consecutive cycles, so it now pulses at most
                                   every second cycle; the others come once a
                                   capture or pass
busy and reset-state levels        levels held for many cycles                     grade bench
register bridge                    four-phase handshake, each phase waits for the  grade bench, every access step
                                   other side's synchronized answer
glitch-free mux                    each side waits for the other's synchronized    switch simulation, 50 switches
                                   state. A forced clear cuts no pulse of a        and forced switches with ``ch_clk``
                                   ``ch_clk`` whose high phase is shorter than     coming back during the clear
                                   8 ``sys_clk`` cycles, from the enable clear
                                   to the clear gate, and the detector takes a
                                   period above 16 cycles as stopped. The
                                   supported periods, up to 10 cycles with high
                                   phases up to 5, are inside both bounds.
capture inputs to the accumulator  ``ch_clk`` and capture-mode ``eng_clk`` share   sign-off timing, capture skew
side                               the source, timed as one clock
reset minimum lengths              the bridge's terms count cycles of both         grade bench, reset steps, forced
                                   clocks (see *Minimum lengths*)                  switch bench at 8 to 9.4 ns
NRZ to write-symbol latency        four ``ch_clk`` edges, independent of           grade latency check on the RTL and
                                   ``sys_clk``                                     the final netlist
=================================  ==============================================  ======================================

Values that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every constraint that took ``ch_clk``'s period moves with it: the clock's
``create_clock`` in the compute, capture and shift modes, the capture-mode
scan budgets of chains 17 to 19 and the lanes' chains (40% of 941 ps), the
lane's capture-mode period and boundary budget (70% of 941 ps), and
``ch_clk``'s shift-mode entry in the sign-off configuration. The crossing and
reset bounds were one ``sys_clk`` period and now equal one period of either
clock at its fastest, so they stay at 941 ps.

Scan capture
~~~~~~~~~~~~

In the capture cycle of a scan test every tree carries ``scan_clk``, so paths
between the ``sys_clk``, ``ch_clk`` and ``eng_clk`` registers become paths of
one clock whose branches differ by tens of ps. Sign-off times this as a
fourth mode, ``scan_capture``, with ``test_mode`` 1, ``scan_clk`` at 10 ns
and the tester's 40% budgets on every port. ``scan_en`` stays free there,
since it falls after the last shift edge and rises after the capture pulse,
so the mode also times ``scan_en`` to every scan enable and clock-gate test
enable, which no other sign-off mode does. Setup is met at SS and hold at SS
and FF. The release 2.0 layout already met it with ``scan_en`` held at 0
(+13.5 ps hold at SS, +5.9 ps at FF, run speed-grade-01-base), because the
flow's shift mode leaves ``scan_en`` free and so repairs hold on these paths
too. The only paths left out are those into and out of the glitch-free mux's
own registers, which run on the port clocks rather than ``scan_clk`` and
keep their bound of 941 ps. The patterns cannot launch or capture through
them, and the pattern constraints in *Adare-WPC integration notes* say so.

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

Lane utilization is standard-cell area over the lane's core, every flop being
counted at the area of its scan twin. Top utilization is the top's
standard-cell area, scan twins counted, plus SRAM area, over the top's core
less the eight lane footprints. The lane is sized first, at 60%, and the top's
outline follows at 52% outside the lanes and an aspect ratio of 2.2:1.

==============================  ============================================  =============
Lane                            Figure                                        Run
==============================  ============================================  =============
cells, ``REGRESSORS`` = 4       10,030 cells, 1,472.1 um2                     lane-synth-01
cells, ``REGRESSORS`` = 3       7,707 cells, 1,127.4 um2                      lane-synth-01
scan twins                      119.3 um2 more                                lane-place-01
core at 60%                     (1,472.1 + 119.3) / 0.60 = 2,652 um2, on      lane-place-01
                                whole rows and sites 51.408 x 51.840 um
die                             53.568 x 54.000 um, margins of 1.08 um        lane-place-01
==============================  ============================================  =============

``REGRESSORS`` stays at 4, the top of its accepted range. Neither value comes
near the 22,000 cells first estimated for a lane, and no function is added to
reach a size, so the lane's planned size is corrected to about 10,000 cells
from lane-synth-01. The top is planned at about 10,000 of its own cells. The
cell limit of each level is a synthesis ceiling at twice its planned size,
20,000 cells for both, because synthesis settings alone move a count by half.
The frozen outlines are goals on the die area: at most 2,893 um2 for the lane
(53.568 x 54.000 um) and 35,274 um2 for the top (275.616 x 127.980 um). Scan,
buffers, the clock tree and the spares take the lane's cell area to
1,716.2 um2 when routed, 16.7 um2 of it spares (release-1.2).

The top's own cells number 9,909 at top-synth-01 and 8,587 at top-place-01,
after the accumulator banks lost their read-stage registers.

=================================  ============================================  ================
Top                                Arithmetic                                    Value
=================================  ============================================  ================
top cells and scan twins           1,248.0 + 145.4 (top-place-01)                1,393.4 um2
SRAMs                              8 x 8.36 x 33.6 + 2 x 16.72 x 42.0            3,651.6 um2
eight lane footprints              8 x 53.568 x 54.000                           23,141.4 um2
core at 52%                        23,141.4 + (1,393.4 + 3,651.6) / 0.52         32,843 um2
its height at 2.2:1                root of 32,843 / 2.2                          122.2 um
accumulator column, three high     3 x 33.6 + 2 x 9.6                            120.0 um
width of the arrangement           17.584 + 214.272 + 39.768                     271.624 um
core height                        271.624 / 2.2 = 123.47, on a 0.54 um step     123.660 um
core width                         2.2 x 123.660, on a 0.432 um step             272.160 um
die                                core and margins of 1.728 um (x), 2.16 um     275.616 x
                                   (y)                                           127.980 um
utilization, floorplan             5,045.0 / (33,655.3 - 23,141.4)               48.0%
=================================  ============================================  ================

The width is the west region (a 16.72 um results macro and a 0.864 um gap),
four lanes, and the east region (a 0.864 um gap, three macro columns of
8.36 um, the channels of 8.64 and 4.32 um behind the first two, and 0.864 um
to the core's edge). It asks for a core slightly taller than the area target,
so the outline follows the arrangement and the floorplan starts at 48%.
Placement adds the scan twins, the port buffers and the design repair's
buffers, and the top measures 48.8% placed. The clock-tree stage adds the
trees, the tree stage's repairs and the spare cells, and the top measures
50.6% there (50.4% without the spares) and 51.0% routed (50.8% without),
with 230 setup rebuffers and 1,215 hold cells (release-1.2). The lane
measures 60.0% placed, 64.3% on the clock-tree database (63.7% without
spares) and 64.4% routed (63.8% without).

The utilization targets are sizing targets: they set each core, and the
placed database must not exceed them, before the clock trees, hold repair
and the repairs of routing add cells that the specification's estimates
don't count. The own floorplan check holds the routed layout within 2
points below and 5 points above each target. The 5 points cover the trees
and repairs (2.2 points at the top and 4.4 in the lane, the spares'
0.2 and 0.6 points included, release-1.2), and
the 2 points below keep a core from being drawn larger than its target
asks. The top's placed database stands below that window, because its
floorplan starts at 48%, so the check reads the routed top. Two columns of four accumulator macros would stand 4 x 33.6 +
3 x 2.16 = 140.9 um, and a 2.2:1 core of that height leaves 23% outside the
lanes (top-place-01).

Repair
~~~~~~

Each stage of the flow repairs timing on its own parasitics and keeps a
small margin. The tree stage mends only what fails on placement estimates.
Global routing keeps 5 ps of setup and 2 ps of hold in hand at the top, and
10 and 8 ps in the lane, which gets no later repair. At the top it repairs
slew and capacitance after hold and then hold once more, since the hold
cells that it puts on the SRAMs' data pins break the slew limit, and their
resizing on the extracted routes cost hold again there. The top's repair on the
extracted routes keeps 5 ps of setup and 8 ps of hold. It runs on the
router's own extraction, and its hold is then judged and repaired again on
the routes extracted as sign-off extracts them, because the router's
extraction reads the ``sys_clk`` trunk's long wires about 3 ps a stage
faster. On those parasitics the flow still reads an end's hold at FF up to
4.8 ps better than sign-off, whose timer slows the clock test muxes' late
edges by the slew of their constant side inputs (*Correlation 01*). The
8 ps are those 4.8 ps and the 3 ps of hold that the design aims to keep at
sign-off; with 5 ps, sign-off read +2.4 ps (*Spare cells 01*). The repair
loads both corners in one session, whose port budgets count from other
reference registers than sign-off's. On release 1.3's layout a session
opened as the repair opens it read the register-port inputs 7.6 ps better
than sign-off, so such an end that the repair leaves at 8 ps keeps 0.4 ps
at sign-off (*Flat timing 02*). Estimates
price signal wires on M6 and M7
at the top and on M4 and M5 in the lane, the layers that the long nets take,
and global placement keeps no buffers of its own. No stage repairs setup
from ``scan_en``, which sign-off holds constant, and the kit's hold buffers
serve hold repair alone. The top's setup rebuffers and hold cells went from
7,964 in release 1.0 to 1,318, and the lane's from 1,188 to 469 (*Area
recovery 01*).

Regions
~~~~~~~

Coordinates are from the core's south-west corner, as built.

==========  ===================  ===========================================================
Region      Extent (um)          Contents
==========  ===================  ===========================================================
West        x 0 to 16.72         results macros at the south and north ends, pins facing
                                 east (MY), and between them, at y 43.08 to 80.58, the west
                                 band with the register block and the register-port and
                                 NRZ input flops
Lane array  x 17.28 to 231.55    two rows of four lanes, abutting within a row, the south
                                 row (MX) at y 4.32 to 58.32 and the north row (R0) at
                                 y 66.96 to 120.96
Spine       y 58.32 to 66.96     broadcast spine register, configuration, results return,
                                 write-path stages
East        x 232.42 to 272.16   accumulator macros in three columns, the capture banks and
                                 the broadcast's output register in the bank channel, and
                                 the east edge strip
==========  ===================  ===========================================================

======  =========  ===========  ===============  =========================================
Column  x (um)     Orientation  Macros, S to N   Pins face
======  =========  ===========  ===============  =========================================
1       232.42     MY           0, 2, 4          east, across the bank channel
2       249.53     R0           1, 3, 5          west, across the bank channel
3       262.34     R0           6, none, 7       west, across the channel behind column 2
======  =========  ===========  ===============  =========================================

The macro rows start at y 2.64, 45.84 and 89.04. The 9.6 um streets between
them take the routes between the spine, the channels and the east edge, which
would otherwise cross the macros on M6. The middle slot of column 3, on the
spine's axis (y = 62.64), holds the east edge strip (x 258.75 to 272.16,
y 44.82 to 80.46): the clock controls and the ADC and write-symbol boundary
flops, beside their pins.

==========================================  ==========
Channel                                     Width (um)
==========================================  ==========
spine, between the lane rows                8.64
between lanes in a row                      0
lane array to the first macro column        0.864
bank channel, columns 1 and 2               8.64
behind column 2, facing column 3            4.32
streets between macro rows                  9.6
==========================================  ==========

The columns are moved onto the M4 track grid, which widens the two macro
channels to 8.75 and 4.46 um as placed. Lane origins lie on the lane's own
grid of 1.728 by 2.16 um. The lanes of a row abut, because a gap of one grid
step would hold no rows inside the blocks' halos, and the top crosses the
lanes on M6 and M7. The north row is placed R0 with its pins on its south
edge, and the south row MX, so that every lane's pins face the spine. The
spine is within the specification's limit of 12 um for a channel between
lanes and holds a few hundred flops and the repeaters of its long nets. Each
lane's ``eng_clk`` pin is at the middle of its spine edge.

Spare cells
-----------

Both levels carry spare gates and flops, so that a late fix can be made in
metal alone. Spares are added once the clock trees are built and their
hold repair is done, in groups spread over each level's cells, and are
legalized into free sites while every other cell keeps its place. The
design's placement and trees are therefore those that it would have
without spares. A first build that added the spares after global placement
pushed a ``ch_clk`` root inverter 22 um out of the bank channel and gave
the ``sys_clk`` tap's tree a second level, which cost about 25 ps of
insertion on both clocks. Each group has a tie cell of its own
(``TIELOx1``) that holds every spare input low, and every spare output is
left open. The spares and the tie nets are kept from later repair by
``dont_touch``.

========  ==================  ==============  ======================================
Kind      Cell (LVT)          Area (um2)      Per group
========  ==================  ==============  ======================================
inv       ``INVx2``           0.058           lane 2, top 1, register block 4
buf       ``BUFx2``           0.073           lane 1
nand2     ``NAND2x1``         0.087           lane 2, top 1, register block 3
nor2      ``NOR2x1``          0.087           lane 2, register block 1
aoi21     ``AOI21x1``         0.117           lane 1, register block 1
oai21     ``OAI21x1``         0.117           lane 1, register block 1
xnor2     ``XNOR2x1``         0.175           lane 1, register block 1
ao22      ``AO22x1``          0.131           lane 1, register block 1
dff       ``SDFHx1``          0.365           lane 2, top 1 where a clock is near,
                                              register block 1 on ``sys_clk``
tie       ``TIELOx1``         0.044           1
========  ==================  ==============  ======================================

The kit has no multiplexer cell, so a 2-to-1 select is an ``AO22`` with a
spare inverter on the select.

The lane's nine groups stand on an even three-by-three grid over the core,
at most 12.2 um from any place in it. The top's covering groups are chosen
region by region (west, spine, east, and the north and south edge strips
beside the lane rows), each at the point that covers most of the region's
cells still more than 14 um from a group, until none is, which leaves 1 um
for the spares' legalization in the packed bank channel.

The register block has six groups of its own. Release 1.3's change of the
block, made on the release-1.2 top, took 3 ``sys_clk`` flops and 29 gates
(14 inverters, 9 NAND2, 3 XNOR2, 2 OAI21 and an AO22), and the nearest of
them lay up to 185 um away, because the west groups had only 9 gates and 3
``sys_clk`` flops between them. A change twice that size must find, free
and within 30 um of the block's cells, 6 ``sys_clk`` flops, 28 inverters,
18 NAND2, 6 XNOR2, 4 OAI21 and 2 AO22. The block's placed cells
(``u_regs``) are split into six clusters, and each cluster's centre takes a
group of twelve gates and one ``sys_clk`` flop, 72 gates and 6 flops in
all, and the covering groups nearby add their inverters and NAND2. The
covering groups hold an inverter and a NAND2 each, which keeps the top's
spares near 2% of its cells. The figures of the built layouts are in *Adare-WPC integration notes*,
ECO.

The floorplan checks hold every cell that stood when the groups were
chosen (the flow lists them) within 15 um of the mean position of a
group's cells, with 1 um more for the moves of legalization. Cells that the
routed repairs add later are measured and reported, not judged, since they
follow the logic that the groups already reach.

A spare is named ``spare_<group>_<kind>_<n>``, its group's tie cell
``spare_<group>_tielo`` and the tie net ``spare_<group>_lo``. Groups are
``g0`` to ``g8`` in the lane and ``west<n>``, ``spine<n>``, ``east<n>``,
``north<n>``, ``south<n>`` and, beside the register block, ``focus<n>`` at
the top. The floorplan check also finds those free spares, kind by kind,
within 30 um of the register block's cells.

Spare flops hang on the nearest ungated leaf of their clock, so that using
one touches no tree. A group takes a flop on the clock with at least four
registers on its ungated leaves within reach of it, the nearest such clock
first. In the lane both flops of a group are on ``eng_clk``. At the top a
group has one flop, on ``sys_clk``, ``ch_clk`` or ``eng_clk``, if four such
registers lie within 15 um, and none otherwise. The flops are scan flops with their scan enable and scan input tied
low, and they are on no chain. A spare flop that a fix uses joins a chain in
metal alone: its scan input is moved onto a chain flop's output, its scan
enable onto the local ``scan_en`` net, and the next flop's scan input onto
its output. Its output is ``QN``, as on every chain flop, so the chain's
polarity rule is unchanged, and the scan check and the test patterns must
then follow the new order.


Revision ties
~~~~~~~~~~~~~

``ID`` bits 15:0, the revision (*Adare-WPC interface*), come from one tie
cell a bit (``u_regs.u_revision.g_bit[<i>].g_tie.u_tie``, ``TIEHIx1`` for a
1 and ``TIELOx1`` for a 0), which synthesis keeps as instantiated, so the
read multiplexer takes each bit from its own net. The cells are part of the
register block and stand among its cells. A new revision is a change of
metal alone: each bit that changes has its loads moved onto the net of a
revision tie of the new value, and its old tie cell stays with its output
open. Revision 2 has ties of both values, so every later revision can be
made so. The ECO stage does this on the routed top (*ECO revision 01*).

Power grid
----------

Lanes route M1 to M5. Their grid has followpin rails on M1 and M2 and straps on
M5, which also carry the lane's supply pins. The top routes up to M7. Its grid
is an M6 and M7 mesh over the whole core, joined to the lanes' M5 straps, to
the top's own rails through M5 straps, and to the SRAMs' M4 supply pins
through M5 straps over each macro.

Two rules keep the top's grid within the kit's rules where the flow's DRC
deck does not look. Every M5 supply strap is 0.12 um wide: a row piece
between a macro's halo and the core's edge that is narrower than a strap
pair with its spacing on both sides (0.456 um) is removed at the floorplan,
since the grid generator would fit it with straps as narrow as their V5
cuts, ending flush with the cuts (V5 enclosure), and the floorplan stops if
any strap is narrower. Each stack from an M2 rail to an M5 strap leaves an
M3 pad 90 nm wide and 34 nm tall, whose short edges need 25 nm to other M3
shapes by the tip-to-side rule where the router keeps 18 nm; each pad
stands inside a ring of routing obstructions 18 nm from it, so that signal
wires keep at least 43 nm. The rings are drawn at the start of global
routing, after the clock trees, since they concern the router alone: drawn
with the grid, they moved the placement, and the tree builder gave the
capture input flops and the accumulator side each one more level. The
project's own measurement of the M1 to M3 tip rules over the whole die
(``make check-short-gaps``) covers the result.

The static drop, at most 3% on each rail, is shared out as 2% at the top
(12.6 mV at 0.63 V) and 1% inside a lane (6.3 mV), because the two drops add.
The macros are counted at 2.0 mW per two-port and 1.5 mW per single-port
macro, 8 x 2.0 + 2 x 1.5 = 19 mW in all. The 16 mW of the accumulator macros
is concentrated in the east region. Cell power comes from the workload run in
compute mode.

Sign-off counts the SRAMs at more than these 19 mW. Its power run gives each
SRAM the power of its Liberty view in the workload, nearly all of it 1.345 pJ
for every edge on a clock pin, and then adds the figures above. Before
release 2.0 the SRAM clocks saw every ``eng_clk`` edge whether the macro
was accessed or not, and the ten macros came to 71.3 mW (*Power 01*). With
their clocks gated by access they come to 24.0 mW (release-2.0). The
lanes count at the power of the lane's own workload run, because their
timing views carry no power.

The routed lane draws 6.84 mW in the workload run at TT, and its static drop
is 0.24% (release-2.0). The top draws 84.6 mW, of which 54.8 mW in the
lanes, and sign-off's static drop of 0.97% is computed at these powers. That
is the signed-off figure. With the SRAMs at the 19 mW above alone, the
project's estimate on the routed top (``make ir-routed-top``) reads 0.84% on
``VDD`` and 1.04% on ``VSS`` (release-2.0). The estimate read about a fifth
higher than sign-off on the same powers in release 1.0, so its figures are
compared with each other.

Power
-----

Power is signed off in the compute-mode workload at TT, against the
specification's power goals of at most 100 mW for the top and 7.0 mW for
the lane. Release
1.3 draws 133.0 mW and 6.94 mW (release-1.3). The figures below split those
readings by instance class and cause (*Power 02*), and every planned cut is
estimated from them.

=================================================  =================
Top, release 1.3                                   mW
=================================================  =================
SRAM clock pins, 18 at 2.83 mW                     50.93
SRAM other pins, read data nets, leakage           1.38
SRAM ``power.macro_mw``                            19.00
lanes, 8 at the lane's 6.94 mW                     55.50
clock tree ``eng_clk``                             1.88
clock trees ``ch_clk``, ``sys_clk``, ``scan_clk``  0.41, 0.26, 0.002
clock gates                                        0.13
registers                                          2.42
logic and repair cells                             1.02
spares                                             0.04
total                                              132.98
=================================================  =================

Each SRAM clock pin costs 1.345 pJ for every edge of ``eng_clk``, whether
the port is accessed or not. The access share is the share of the workload
in which the port's enable is high.

=============================  =====  =======  =============  ====================
SRAM port                      Pins   mW       Access share,  Accesses a cycle,
                                               workload       passes back to back
=============================  =====  =======  =============  ====================
accumulator read, ``rclk``     8      22.64    10.2%          1 in 8
accumulator write, ``wclk``    8      22.64    1.1%           0
results, ``clk``               2      5.66     20.4%          1 in 4 on average
=============================  =====  =======  =============  ====================

In compute mode the broadcast reads one accumulator macro of eight in
every cycle of a pass, and the capture writes none. Each pass writes its
32 sums into the results macro of its phase within 64 cycles. The
workload's 785 passes read each accumulator macro on 9.7% of the cycles
and write each results macro on 19.4%, and the capture's read-modify-write,
its clears and firmware make up the rest of the access shares.

The top's own cells take 6.16 mW. The clock column holds the unit's clock
gates and its share of the trees below them, split by pin capacitance.

====================  =========  =========  =====  =====
Top unit              Registers  Logic and  Clock  Total
                                 repair
====================  =========  =========  =====  =====
``u_capture``         1.49       0.19       1.27   2.95
``u_broadcast``       0.27       0.41       0.38   1.06
``u_write_path``      0.19       0.19       0.25   0.63
``u_regs``            0.22       0.05       0.25   0.52
``u_results``         0.14       0.17       0.21   0.51
rest, and spares      0.14       0.01       0.33   0.48
====================  =========  =========  =====  =====

``u_capture``'s clock includes the accumulator macros' own clock buffers
(0.26 mW). Its bank registers (``forward_word``, ``write_samples``,
``write_address``, ``write_fields`` and ``overflow_fields``, 824 flops) take
1.09 mW and 0.51 mW of tree, clocked on every cycle with no gate although
they change in under 1% of them. The broadcast's 0.41 mW of logic and
repair is mostly the repeaters of the lane bus.

The lane's registers take 2.10 mW, its logic and repair 3.91 mW and its
clock 0.93 mW (0.48 mW of tree and 0.45 mW of gates). The regressor groups
are summed over the four regressors.

================================  =====  =========  =========  =====  =====
Lane group                        Flops  Registers  Logic and  Clock  Total
                                                    repair
================================  =====  =========  =========  =====  =====
``product``                       384    0.94       2.59       0.27   3.80
``accumulator``                   160    0.29       0.52       0.13   0.93
``weight``                        128    0.31       0.46       0.12   0.89
``samples``                       64     0.16       0.08       0.06   0.31
``bc_data_q``                     64     0.14       0.05       0.04   0.23
``res_data_q``                    40     0.08       0.10       0.03   0.20
weight table, start state, mode   548    0.00       0.02       0.16   0.18
``pattern_state``                 32     0.07       0.05       0.03   0.15
``hold``                          160    0.03       0.02       0.05   0.11
other and spares                  75     0.07       0.03       0.05   0.14
================================  =====  =========  =========  =====  =====

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM port's clock runs only in cycles with an access to that port.
An ICG (``adare_clock_gate``, ICGx2) beside the macro takes ``scan_en`` as
its test enable and drives the macro's clock pin through a ``BUFx12f`` of
its own, since the gate alone took 80 ps and gave an 82 ps slew into the
25 fF pin in the first layout. An accumulator macro gets one gate on
``rclk``, enabled by its read enable (broadcast read, firmware read and the
capture's read), and one on ``wclk``, enabled by its write enable (the
capture's write and clear). A results macro gets one gate on ``clk``,
enabled by its chip enable (a pass's write or a firmware read).

==============================  =============  ==================
Saving                          Workload (mW)  Passes back to
                                               back (mW)
==============================  =============  ==================
accumulator ``rclk``, 8         20.33          19.81
accumulator ``wclk``, 8         22.39          22.64
results ``clk``, 2              4.51           4.24
ten macro clock buffers         0.30           0.30
18 gates' own clock pins        -0.01          -0.01
total                           47.5           47.0
==============================  =============  ==================

The top would then read about 85.5 mW. The 19 mW of ``power.macro_mw`` is
added whatever the clocks do. The cost is as follows, against the slacks
and clock arrivals of release-1.3.

* Each gate hangs where the flow now hangs the macro's own clock buffer
  (``flow/adare_wpc/cts.tcl``), so its clock pin sits one cell above the
  macro's, and the enable is checked about 60 ps earlier at SS, against
  the ICG's setup of about 55 ps where the macro asks 50 ps. The worst read enable (``u_acc_ram2``,
  from ``u_capture.clearing``, compute at SS) would fall from +88.4 ps to
  about +23 ps, the write enables from +615 ps and the results enables
  from +446 ps by as much. Hold at the enables gains about the same.
* The macro's clock pin takes the ICG's delay on top of the buffer's,
  about 30 ps at SS, so paths launched by a macro lose that much and
  paths into it gain it. The gate and its buffer hang two levels above the
  nearest leaf of the macro's own registers, as the buffer did.
* Area grows by 5.0 um2 of 18 ICGx2 cells, and the ten BUFx12f cells
  become 18, one a port. An accumulator macro's two clock pins get separate nets,
  the tree gains 18 gates of its own, and the ``scan_en`` tree 18 loads.
* The change is made in ``adare_acc_ram`` and ``adare_res_ram`` and needs a
  new layout, since no spare kind is an ICG.

Lane candidates
~~~~~~~~~~~~~~~

The lane's gated groups (``product``, ``accumulator``, ``weight``,
``samples``, ``bc_data_q``, ``pattern_state``) are clocked in the lane
run's pass cycles alone (99.7%), so operands and accumulators outside a
pass already stand still. The candidates below act on what toggles with no use.
Sign-off counts each lane at its own bench, whose passes follow each other
with no gap and whose ``res_sel`` changes on three cycles in four, so only
the lane-run column moves the signed-off figure. Slacks are those of
release-1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Candidate
     - Lane run (mW)
     - Top's workload (mW)
     - Cost
   * - weight table, start state and mode behind one gate opened by a
       configuration write, ahead of their 52 gates and 7 leaves
     - 0.12
     - 0.12
     - one more gate level on 548 flops, whose paths have +757 ps at SS,
       and the scan hold between them (+8.2 ps at FF) to keep
   * - ``res_data_q`` loaded only when ``res_sel_q`` changes or the hold
       registers load
     - 0.02
     - 0.07
     - a gate on 40 flops, whose inputs have +549 ps at SS
   * - lane clock stopped outside a pass and its result reads
     - 0
     - 0.24
     - one gate delay on every lane register, which are the latest
       ``eng_clk`` sinks (71.2 ps of the 100 ps skew), so the top's trunk
       is to be rebalanced
   * - spare flops on a stopped clock
     - 0.04
     - 0.04
     - using a spare flop then changes the tree

Together the candidates would take about 0.18 mW from each lane's
signed-off figure, which would read about 6.76 mW, and 1.4 mW from the
top's. The lane's tree, gates and
ungated flops take 1.05 mW, and the lanes are outside a pass for 23% of
the top's workload.

Top candidates
~~~~~~~~~~~~~~

Each saving, here as in the lane, is the clock-pin power of the flops that
the cut would stop, with the leaves and gates that serve them alone
(*Power 02*).

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Candidate
     - mW
     - Cost
   * - the capture banks' registers gated by their bank's requests and
       writes, at their leaves or above their 44 leaves
     - 1.1 to 1.5
     - the bank registers are the latest accumulator-side sinks and set the
       capture skew (78.1 ps of 80 ps), so the early branch is to be
       rebalanced
   * - load enables on 18 other groups of 8 to 32 flops that hold their
       value (348 flops), such as ``cap_rdata``, ``bc_rdata_reg``,
       ``res_rdata`` and the requesters' write data
     - 0.5
     - an enable in the RTL for each group
   * - ``precomp`` behind one gate opened by a table write, ahead of its 16
       gates and 27 leaves
     - 0.09
     - one more gate level on 96 ``ch_clk`` flops
   * - spare flops on a stopped clock
     - 0.06
     - using a spare flop then changes the tree

With every cut the top would read about 82 mW.

Cuts taken
~~~~~~~~~~

Release 2.0 takes the SRAM clock gates and, of the lane candidates tried,
the accumulator's upper part, which loads only on the low part's carry or
borrow and at a pass's first word (*Lane power 01*). The ``res_data_q``
enable and a ``bc_data_q`` load on accepted words alone were built and
measured, saved nothing measurable in the lane's own run, and were taken
out. The stopped lane clock was not built: it would lose configuration
writes and the lane's synchronous reset. The top's candidates were not
built, because the bank registers are the accumulator side's own sinks,
whose gating would add a gate delay inside the capture skew's group, and
the rest would save under 1% of the top's figure.

==========================================  ===========  ===========  ===========
Sign-off power, compute workload at TT      Release 1.3  Release 2.0  Saving
==========================================  ===========  ===========  ===========
ten SRAMs, with ``power.macro_mw``          71.31 mW     24.04 mW     47.27 mW
one lane                                    6.938 mW     6.844 mW     0.094 mW
top's own cells                             6.16 mW      5.81 mW      0.35 mW
top                                         132.98 mW    84.60 mW     48.38 mW
==========================================  ===========  ===========  ===========

The figures are sign-off's (release-1.3, release-2.0), split as *Power 02*
splits them.

Clock trees
-----------

==========================================  ===================================
Tree                                        Limit
==========================================  ===================================
``eng_clk``, from either mux input          skew 100 ps over every ``eng_clk``
                                            sink of the top and the lanes,
                                            insertion 595 ps
``ch_clk`` at the top, port to sinks        insertion 350 ps, skew 80 ps
``sys_clk`` at the top, port to sinks       insertion 350 ps, skew 80 ps
capture input flops against the             skew 80 ps
accumulator side, from ``ch_clk``
==========================================  ===================================

The accumulator side is the capture banks, the accumulator macros and the
broadcast's read launch. Every figure is a late rising arrival with the
constraints' 5% derate, taken at SS from the tree's source port, as the own
clock check takes it on the flat layout. The flow's clock report
(``make clock-report-top``) measures the same way on the top with the lanes'
timing views, where a lane's registers stand at its pin's arrival plus the
view's early and late clock tree paths.

Latency budget
~~~~~~~~~~~~~~

The limits bind the whole tree. The ADC input flops are ``ch_clk`` sinks and
can't land later than 350 ps, and the accumulator side must stand within
80 ps of them, so no later than about 410 ps if the input flops land at
330 ps. Every other ``eng_clk`` sink, the lanes' registers included, must then
land within 100 ps of the accumulator side's earliest sink. The plan puts
the accumulator side at about 360 ps, 30 ps after the input flops, and the
lanes and the rest of the top at about 420 ps, which leaves about 40 ps of
each limit for the spread within the groups. In capture mode ``eng_clk`` reaches the accumulator side and the lanes
through the same mux cells, so only the early branch against the trunk, the
lane tree and the rest tap sets the ``eng_clk`` skew, and only the mux cells,
the output pair and the early branch against the root test mux and the
``ch_clk`` tree set the capture skew.

=========================================  ========  ===========  ===========  ===========
Segment, capture mode, SS                  Plan      Release 1.0  Release 1.1  Release 1.2
=========================================  ========  ===========  ===========  ===========
``ch_clk`` port pair                       45        43.4         43.8         42.9
mux cells: clock gate, clear gate and      75        75.6         75.6         75.2
combining gate (``u_combine/Y``)
mux output pair                            35        33.7         35.1         41.4
early branch, four pairs                   95        96.3         92.5         108.5
accumulator side's tree, to its sinks      110       102.4-130.2  103.2-151.6  104.8-148.3
capture input flops, root test mux,        330       317.8-331.7  321.9-329.0  331.5-335.7
pairs and tree
trunk, mux output pair to the lane pins    130       122.7-133.4  119.5-129.6  138.3-149.8
lane tree (the lane's timing view)         130       110.8-131.7  107.2-128.4  107.7-134.0
rest of the top, rest tap and its tree     265       232.4-278.2  232.2-280.1  223.3-260.2
=========================================  ========  ===========  ===========  ===========

The release-1.2 column is the flow's clock report on the routed
release-1.2 top (``make clock-report-top``, capture mode at SS, with the
points of each segment added to ``TOP_CLOCK_POINTS`` on the command line).

Release 1.1 hangs the ``ch_clk`` tree two pairs below its root test mux, one
more than 1.0, because its placement had put the ADC input flops 90 ps
before the accumulator side (*Area recovery 01*). The capture skew reads
73.8 ps and the ``eng_clk`` skew 83.8 ps on the routed release-1.1 layout,
against 61.4 and 79.6 ps in release 1.0. The accumulator side's tree
spreads over 48 ps, and its latest registers set the capture skew.

Release 1.2 places the spares after the trees, but the lanes' spares
changed the lanes' timing views and with them the top's placement, and the
latest ``ch_clk`` registers stood about 190 um from the root pairs, at
366.5 ps. The capture input flops now hang six pairs below the root test
mux and the rest of ``ch_clk`` on a pair at the spine's middle, and the
``sys_clk`` root pair keeps beside its mux (*Spare cells 01*, which lists
the builds tried). The capture skew reads 78.1 ps and the ``eng_clk`` skew
71.2 ps on the routed release-1.2 layout.

``scan_clk`` joins ``eng_clk`` at the mux's combining gate, a NAND3 whose
third input is ``scan_clk`` gated by ``test_mode``, so the engine clock passes
no test mux behind the mux. The root test muxes of ``sys_clk`` and ``ch_clk``
remain. The mux cells, its clock gates and the root test muxes are LVT at x2,
about 25 ps faster than the RVT x1 cells that they replaced.

Duty cycle
~~~~~~~~~~

No ASAP7 buffer has matched rise and fall delays. At the fast corner a clock
buffer falls about 2 ps slower than it rises, so each buffer stage shortens the
low phase. The specification asks for no ``eng_clk`` phase shorter than 450 ps
at any lane, against the 470 ps half period of ``sys_clk``, which allows 20 ps
of loss from the pins to the lane flops. Eight buffers and the muxes would take
more than that. The roots, the mux output and the top's ``eng_clk`` trunk and
taps are therefore built from inverter pairs (CKINVDC), whose mismatch cancels,
the mux's combining gate and the root test muxes are inverting pairs, and each
lane's tree keeps to four levels.

=====================================================  ==========================
Stage                                                  Loss allowed at FF (estimate)
=====================================================  ==========================
lane tree, four buffer levels at 2 ps                  8 ps
top inverter pairs (roots, mux output, trunk, taps)    4 ps
ICG and combining gate                                 4 ps
margin                                                 4 ps
total                                                  20 ps
=====================================================  ==========================

The switch simulation measures the loss with the delays of each corner, at
the lanes' clock pins and leaf flops over 50 switches (see *As built*).

As built
~~~~~~~~

The lane's tree runs from its ``eng_clk`` pin through a ``BUFx12f`` root and
branch buffers to leaf buffers of at most 12 sinks, so that a gated flop is
four cells from the pin (root, branch, leaf, clock gate). At SS sign-off
measured a mean arrival of 129.4 ps at the registers and 15.4 ps of skew
between registers joined by a path (release-1.2; 128.7 and 10.8 ps in
release 1.1, without spares).

At the top, each tree is built from CKINVDC inverter pairs down to its taps,
and the tree builder adds buffer trees of at most 32 sinks below the taps,
those behind clock gates first.

* ``sys_clk`` and ``ch_clk`` enter through a pair beside each pin, which
  feeds the glitch-free mux and the root test mux.
* A pair follows each root test mux. The ``sys_clk`` root pair belongs to
  the east edge strip's placement region, so that legalization keeps it
  beside its mux, and the ``sys_clk`` tree continues in a trunk of pairs
  along the spine's axis to one tap beside the register block.
* Below the ``ch_clk`` root test mux, ten pairs in series, stacked beside
  the mux in the east edge strip's placement region, drive the 31 capture
  input flops (``u_capture.in_*``) directly, with no tree builder's tree
  below them. The rest of ``ch_clk``, which runs the spine from the east
  edge strip to the formatter at the west end, hangs on one pair on the
  spine's axis at the mean x of its registers, driven by the first pair.
* A pair follows the mux's combining gate. An early branch of three more
  pairs next to the mux takes the accumulator side. A trunk of pairs, at most
  140 um apart, runs along the axis to the middle of the lane array, where a
  pair drives one pair for each lane column and its two lane clock pins. The
  rest of the top hangs on a tap beside the middle pair.
* Each SRAM port's clock gate and the buffer that drives the macro's pin
  stand beside the pin, and the gate hangs two levels above the nearest
  leaf of the registers that work with the macro, on a branch that no
  other clock gate drives.

Release 2.0 built this structure because the capture skew had followed
placement. With the input flops on a tree below six pairs that stood
outside the region, legalization's spread of the pairs set their delay:
the skew read 78.1 ps in release 1.3 and 102.7 ps in the first build of
release 2.0. Stacked in the region and driving the flops directly, the
pairs give their cells' delay alone. The tree builder could also delay a
whole tap tree to spare hold cells on another, which moved the
accumulator side by up to 65 ps from one build to the next, so no tap tree
may now wait for another (``-no_tree_balance``). The pair counts then set
the three groups against each other: the input flops below the latest
``ch_clk`` sinks of the spine and the insertion limit, the accumulator side
within 75 ps of the input flops and within 100 ps of the lanes' latest
registers.

The routed top measured as follows over the flat design with the lanes'
parasitics (release-3.0, own clock check; release 2.0's SS figures in
brackets). The trees are built as in release 2.0.

=======================================  ==========  ===============  =======  =======
Figure                                   Limit (ps)  SS (ps)          TT (ps)  FF (ps)
=======================================  ==========  ===============  =======  =======
``eng_clk`` skew over every sink         100         92.2 (93.4)      78.2     71.6
``eng_clk`` insertion, compute mode      595         382.0 (390.9)    290.5    240.0
``eng_clk`` insertion, capture mode      595         385.2 (392.8)    292.8    241.7
``sys_clk`` insertion, skew              350, 80     318.3, 11.4      249.3,   212.9,
                                                     (326.1, 13.3)    11.7     13.1
``ch_clk`` insertion, skew               350, 80     333.1, 30.9      250.1,   204.5,
                                                     (339.3, 27.5)    24.4     20.7
capture-mode skew                        80          48.1 (50.1)      37.7     33.3
=======================================  ==========  ===============  =======  =======

The ``eng_clk`` skew is set by the lanes' latest registers against the
earliest of the rest of the top, and the ``ch_clk`` insertion by the
capture input flops.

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
2k+1. In the RTL every ``scan_out`` is tied to 0 until placement stitches the
chains. Each lane chain then reaches its output buffer through an AND gate
with ``test_mode``, so ``scan_out[15:0]`` stay 0 outside scan test as in the
RTL. The top's own chains reach their output buffers through the same gate,
so every ``scan_out`` is 0 outside scan test. Chain lengths come from scan insertion and are recorded in
runs/. The SRAM macros are not on the chains.

Verification
------------

The specification and a reference model (``tb/adare_model.sv``) come before the
RTL. The top-level testbench is self-checking against the model and is written
from this manual and *Adare-WPC interface*, not from the RTL. Its runs together
take under 40 seconds in the simulator.

=====================  ===========================================================
Run                    Covers
=====================  ===========================================================
``+test=regs``         register map, reset values, refused accesses, sticky status,
                       ``reg_irq`` in both modes
``+test=write_path``   sequence and NRZ sources, table lookup, gate, latency
``+test=capture``      windows of different lengths at several phases, start
                       positions, a window that closes early, 1,024 periods of
                       full-scale negative samples, a refused 1,025, and
                       ``OVERFLOW`` of the last additions set when
                       ``CAPTURE_DONE`` rises, at a quarter of the outer rate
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
``+test=scan``         every domain on ``scan_clk`` with ``test_mode`` at 1 and
                       ``sys_clk`` and ``ch_clk`` stopped, register accesses and
                       a run, then the way out of scan test and a capture and
                       run against the model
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
                                and timed together, in every mode and corner,
                                with the port budgets as the top resolves them
skew and insertion              the limits of the clock-tree table at every corner,
                                on the flat design
switch simulation               50 source switches at random phase, gate level with
                                the delays of each corner, shortest ``eng_clk``
                                phase at every lane's clock pin and leaf flops,
                                and every timing-check violation of the cell
                                models classed by time, check and pin, with only
                                the allowed classes passing (first stages of the
                                synchronizers above, the bench's start-up and
                                ``scan_en`` step, D pins that a set scan enable
                                or the bench's force deselects, D of the
                                capture's first samples of its input flops
                                while ``eng_clk`` runs from ``sys_clk``, and D
                                of the mux's ``ch_clk`` side just after its
                                clear reaches them)
SLVT share                      against the specification's limit of 28% of cells
utilization and channel width   60% in the lanes, 52% at the top, channels of at
                                most 12 um, the outline
NRZ latency                     four ``ch_clk`` cycles from ``nrz_data`` to the
                                write-symbol pins, in the final netlist
derivative floorplan            the floorplan of ``adare_wpc_sq``, with a core of
                                at most 1.3:1, lanes R0, MX, MY or R180 in rows
                                whose lanes abut, every lane's pins on a channel
                                between two rows, gaps between lanes of at most
                                12 um, blocks inside the core and either
                                abutting or a halo apart, SRAM pins before at
                                least 4 um of free core, pins by edge and layers
                                within M7, and on the routed layout also the
                                utilization, keep-outs, chains and spares of
                                the floorplan and scan check below
==============================  ==================================================

A further script in CI holds the placed design and the flow's settings to the
floorplan and scan targets: utilization, keep-outs, pin sides, macro
orientation, chains, routing layers and spare cells. Spares are known by
their names. They count in utilization and in the cell counts, which are
also given without them, and they are held to their tie-off, their open
outputs, their clocks and their reach, not to the chains or ``scan_en``.
The skew and insertion limits of the own clock check and the SLVT share
hold the design's own cells, and the spares are reported beside them.

Sign-off
--------

The sign-off command is configured in ``signoff/adare_lane.toml`` and
``signoff/adare_wpc.toml``. Each includes the specification's limits for its
level, which are locked. The lane is run first, then the top. ``make
signoff`` rebuilds every level from a clean checkout to GDS and runs the
command and the scripts above. The design is signed off when one such run
gives SIGNOFF PASS at every level and every script passes, and a miss stands
in ``signoff/pending`` with its figure until then. Release 1.0 (release-1.0,
commit dff4d34), release 1.1 (release-1.1, commit 68d0a4c) and release 1.2
(release-1.2, commit 70c6c86) are such runs, and ``signoff/pending`` is
empty.

CI runs the command's lock, design, bench, coverage and mutant checks on both
levels, the lane's flow through detailed placement, an equivalence proof of
that netlist against the RTL, the command's early checks on every level, the
floorplan and scan check, and the derivative's floorplan check, for which it
routes the lane. The flow fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.

RTL freeze
~~~~~~~~~~

The RTL is frozen at this revision. The outline is fixed with it, as the
utilization targets give it under Floorplan: the lane's die is 53.568 x
54.000 um with a core of 51.408 x 51.840 um, and the top's die is 275.616 x
127.980 um with a core of 272.160 x 123.660 um. After freeze an RTL change
needs a reason from a report, a review or a failing test, and its commit
message gives that reason.

Two RTL changes of release 1.x have followed the freeze, and release 2.0
changes the RTL for power (see Power). The first release-1.x change came
from the capture-mode skew report, which put the
engine test mux, two NAND2 stages behind the glitch-free mux, on the
``eng_clk`` path alone, where the lanes then landed 169 ps after the ADC input
flops and no place for the accumulator side met both clock limits. So
``scan_clk`` now joins ``eng_clk`` at the mux's combining gate, the engine test
mux is gone, and the mux and root test mux cells are LVT x2 (commit 7d2784b,
*Clock structure 01*). The ports, the registers and the behaviour outside
scan test are unchanged. The second is release 1.3's interrupt
``ENG_SWITCHED`` and ``ID`` revision 2 (*Adare-WPC interface*).

Derivative adare_wpc_sq
-----------------------

Release 4.0 adds a second top level, ``adare_wpc_sq``, for a near-square
slot with the read channel's analog front end to the south and the
formatter and the SoC bus to the north. It places the same netlist as
``adare_wpc`` (top module ``adare_wpc``, ``REGRESSORS`` = 4 in the lanes,
synthesized from ``designs/adare_wpc_sq.json``) around eight copies of the
released lane, with the same clocks, modes, port budgets and targets. Only
the top's floorplan, pin plan, power grid and clock structure differ, and
the settings that carry them are listed at the end of this section.
``adare_wpc`` and the lane keep their release 3.0 layouts.

Outline
~~~~~~~

Four lanes abreast take 214 um, so a slot of at most 1.3:1 and 35,274 um2
holds the lanes in three rows of three slots. Eight lanes fill eight slots,
and the ninth slot and a strip along the east edge take the ten macros and
the top's cells. The rows are 8.64 um apart, release 3.0's spine width and a
multiple of the lane's 2.16 um grid (a 10.8 um channel would give a die of
35,638 um2). The strip is as wide as a facing pair of accumulator macros.

=================================  ==========================================  ==============
Figure                             Arithmetic                                  Value
=================================  ==========================================  ==============
top cells, scan twins and SRAMs    1,270.5 + 149.1 + 3,651.6 (release 3.0's    5,071.2 um2
                                   measured netlist)
core at 52%                        23,141.4 + 5,071.2 / 0.52                   32,893.8 um2
lane array                         3 x 53.568 by 3 x 54.000 + 2 x 8.64         160.704 x
                                                                               179.280 um
strip                              0.864 + 2 x 8.36 + 8.64 + 2 x 0.144         27.376 um
                                   (track offset) + 0.864
core width                         160.704 + 27.376 on a 0.432 um step         188.352 um
core                               188.352 x 179.280 (aspect 1.051)            33,767.7 um2
die                                core and margins of 1.728 um (x) and        191.808 x
                                   2.16 um (y)                                 183.600 um
die area                           against the goal of 35,274 um2              35,215.9 um2
utilization, floorplan             5,071.2 / (33,767.7 - 23,141.4)             47.7%
=================================  ==========================================  ==============

The arrangement sets the width, since the area target alone would leave a
strip of 22.8 um, too narrow for a facing pair. The floorplan therefore
starts below 52%, as ``adare_wpc``'s did (48.0%), and placement, the trees
and the repairs bring it into the window of the floorplan check.

Arrangement
~~~~~~~~~~~

The ninth slot stands at the east end of a row, beside the strip, so that
the lanes of each row abut and the only gaps between lanes are the two row
channels. Every lane's pins face a channel: a lane placed R0 has its pins
on its south edge and one placed MX on its north edge. Each lane's
``eng_clk`` pin is at the middle of its pin edge.

Two arrangements were placed and globally routed, with the slot in the
south row and in the middle row, and the middle row was kept
(*Derivative floorplan 01*). Coordinates are from the core's south-west
corner.

======  ==========  ================================  ==============================
Row     y (um)      Slots, west to east               Pins face
======  ==========  ================================  ==============================
north   125.28      ``u_lane0``, 1, 2, R0             upper channel
middle  62.64       ``u_lane3`` MX, ``u_lane4`` R0,   upper channel, lower channel
                    the ninth slot
south   0           ``u_lane5``, 6, 7, MX             lower channel
======  ==========  ================================  ==============================

The channels lie at y 54.00 to 62.64 (lower) and 116.64 to 125.28 (upper),
four lanes facing each.

Eight accumulator macros do not fit in one slot (66.9 um abreast, 69.4 um
in two rows), so they are split:

=======================  ==========================================  ==========================
Place                    Macros                                      Extent (um)
=======================  ==========================================  ==========================
ninth slot               0 MY, 1 R0, 2 MY, 3 R0: two pairs, each     x 108.0 to 158.96,
                         facing a bank channel of 7.78 um            y 63.94 to 97.54
strip, south             4 MY, 5 R0 and above them 6 MY, 7 R0:       x 161.57 to 187.04,
                         one pair two high, facing the strip's       y 18.86 to 86.06
                         bank channel of 8.64 um
strip, north             results macros 0 and 1, MY, pins east       x 161.57 to 178.29,
                                                                     y 88.32 to 174.48
=======================  ==========================================  ==========================

The results macros stand 4.8 um below the core's north edge, so that a
band of rows lies under the north pins for the register port's flops and
their hold cells (*Derivative floorplan 01*). Each bank channel holds its
macros' capture banks. The slot's free band
above its macros (y 98.6 to 116.6) opens onto the upper channel and takes
the broadcast's launch and the rest of the accumulator side's logic. The
macro rows stand where no macro edge cuts an M6 strap with too little of
it left for a via, as in ``adare_wpc``.

Three placement regions hold the cells that must stand beside their pins:

==================  ==================================  ==========================================
Region              Extent (um)                         Cells
==================  ==================================  ==========================================
south edge          x 161.57 to 188.35, y 0 to 17.4     ADC input and write-symbol output flops,
                                                        the ``ch_clk`` root test mux and the
                                                        engine mux, as ``adare_wpc``'s east strip
register block      x 179.2 to 188.35, y 88.0 to        the register block and bridge, the
                    179.28, the band above the          register-port flops, the ``sys_clk``
                    results macros (y 175.56 up),       root test mux and reset synchronizer
                    and x 140.0 to 160.70,
                    y 116.64 to 125.28
NRZ inputs          x 128.0 to 136.0 in the upper       the five NRZ input flops
                    channel
==================  ==================================  ==========================================

The NRZ input flops stand about 110 um of wire from their pins, as in
``adare_wpc``, so that the wire gives them their hold delay at every
corner. The write path then runs from the north edge through the slot to
the south edge, about 350 um of register-to-register hops in the same four
``ch_clk`` cycles.

Pins
~~~~

======  ======================================================  ==========================
Edge    Pins, in order                                          Layer, pitch
======  ======================================================  ==========================
south   ``adc_valid``, ``adc_phase[3:0]``,                      M5, 0.432 um, centred on
        ``adc_sample[23:0]``, ``ch_rst_n``, ``ch_clk``,         the south edge region
        ``wr_gate``, ``wr_trans[3:0]``, ``wr_code[23:0]``,
        west to east
north   ``reg_addr``, ``reg_req``, ``reg_we``, ``reg_wdata``,   M5, 0.432 um, ending 1 um
        ``reg_ack``, ``reg_err``, ``reg_irq``, ``reg_rdata``,   inside the core's east
        ``sys_clk``, ``sys_rst_n``, ``nrz_gate``,               edge
        ``nrz_data[3:0]``, west to east
west    in the lower channel: the chains of the lanes           M4, 0.288 um, centred on
        facing it, chains 18 and 19, ``scan_en``; in the        each channel
        upper channel: the chains of the lanes facing it,
        chains 16 and 17, ``scan_clk``, ``test_mode``
======  ======================================================  ==========================

A lane's chains (``scan_in[2i]``, ``scan_in[2i+1]`` and their outputs for
``u_lane<i>``) stand in the channel that its pins face, so that no scan
route crosses a lane. The top's own chains keep the floorplan's pins
(``TOP_SCAN_PINS`` is empty), and are stitched by location as in
``adare_wpc``.

Clock trees
~~~~~~~~~~~

The trees are built by the same stage script as ``adare_wpc``'s, from
inverter pairs down to their taps and the tree builder's trees below them.

``eng_clk``
  The mux stands in the south edge region, beside the ``ch_clk`` root test
  mux, and its output pair drives the accumulator side's three pairs, as in
  ``adare_wpc``, and the trunk. The trunk runs without a repeater to a
  centre pair in the slot's east bank channel (146.6, 89.6), halfway
  between the channels, and the centre drives one pair in each channel at
  (80.4, 58.3) and (80.4, 121.0), each of which drives the clock pins of
  its four lanes. Every lane pin thus sees the same stages, and both
  branches have about 97 um of wire. The rest of the top hangs two pairs
  below the centre, one stage later than in ``adare_wpc``, since the lanes
  stand a stage deeper too.

``ch_clk``
  The port pair drives the root test mux in the south edge region. The
  capture input flops hang eight pairs below it, as in ``adare_wpc``, and
  the rest of ``ch_clk`` on a pair at (183.0, 30.0) and a tap at the mean
  place of its registers, one pair later than in ``adare_wpc``, whose spine
  tap stood about 130 um of wire from the root.

``sys_clk``
  The port pair drives the root test mux in the register block's region by
  the north pins, and the root pair a tap at the mean place of the tree's
  registers. The engine mux's ``sys_clk`` gate is one of them and is
  reached by the tree builder's tree from there.

``scan_clk``
  It enters on the west edge in the upper channel, and its port pair
  drives the ``sys_clk`` root test mux by the north pins and the
  ``ch_clk`` root test mux and the engine mux's combining gate in the south
  edge region. The three routes are about 100, 230 and 230 um long, and
  the flow's repair buffers them. Shift and scan capture are timed by
  sign-off on the derivative as on ``adare_wpc``, and in shift mode every
  tree's registers see ``scan_clk`` through their own test mux, so the
  difference of the three arrivals is part of every path between two
  trees.

The latency budget keeps ``adare_wpc``'s targets, and the segments change
where the trees do:

=========================================  ========  =================================
Segment, capture mode, SS (ps)             Plan      Limit or reason
=========================================  ========  =================================
``ch_clk`` port pair                       50        beside its pin
mux cells and output pair                  100       as ``adare_wpc``
early branch, three pairs                  70        as ``adare_wpc``
accumulator side's tree, to its sinks      130       over the slot and the strip
capture input flops, test mux, eight       340       ``ch_clk`` insertion 350
pairs and tree
trunk, mux output pair to the lane pins    130       centre and channel pair
lane tree (the lane's timing view)         110-150   the released lane
rest of the top, two pairs and tree        250       ``eng_clk`` skew 100 with the lanes
``sys_clk``, port to registers             290       insertion 350, skew 80
=========================================  ========  =================================

Each clock limit must keep at least 5 ps of margin at SS by the trees'
structure, the ``eng_clk`` skew above all, whose trunk to the farthest lane
is longer than ``adare_wpc``'s (*Derivative floorplan 01*).

As built, the derivative's trees read at SS, on the flat layout (*Derivative
01*): ``eng_clk`` skew 93.4 ps and insertion 379.6 ps, capture skew 57.4 ps,
``ch_clk`` skew 51.6 ps and insertion 325.9 ps, ``sys_clk`` skew 13.3 ps and
insertion 316.2 ps. Two additions came from the first routed derivative.
The glitch-free mux's ``sys_clk`` side stands in the south edge region,
170 um from the ``sys_clk`` pin whose pair drives it, and hangs on a relay
pair beside the mux (``TOP_CTS_PORT_RELAYS``), which keeps its clock slew
under sign-off's 60 ps. Unlike the plan above, the ``sys_clk`` test mux
stands at the south end of the register block's region and the port pair in
the upper channel, where legalization moved it out of that region, so the
relay pair drives the test mux too and ``sys_clk`` runs south and back
(316.2 ps of insertion, within the 350 ps limit). The spare groups whose centre lies in a placement
region keep every cell inside it (``SPARE_GROUP_REGION``), since a cell left
in a block's halo at a region's edge was legalized up to 90 um away.

Power grid
~~~~~~~~~~

The grid is ``adare_wpc``'s, built by the same script over the new core: an
M6 and M7 mesh over everything, joined to the lanes' M5 straps, to the top's
rails through M5 straps and to the macros' M4 pins through M5 straps over
each macro. The macro rows are placed, by whole M4 tracks, where every
strap gets its vias, which the floorplan's log shows. The static drop is
held to 2% at the top, as for ``adare_wpc``.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

``flow/adare_wpc_sq.mk`` holds the derivative's settings and is read after
``adare_wpc``'s; ``make TOP_NAME=adare_wpc_sq`` builds the derivative in
``build/adare_wpc_sq``. Its floorplan script is
``flow/adare_wpc_sq/floorplan.tcl``; every other stage runs
``adare_wpc``'s script.

==================================  =============================  ======================================
Setting                             ``adare_wpc``                  ``adare_wpc_sq``
==================================  =============================  ======================================
design file                         ``design.json``                ``designs/adare_wpc_sq.json``
floorplan                           two rows about a spine         three rows, slot and strip, as above
pins                                west, east, south              north, south, west, as above
``TOP_SCAN_PINS``                   the top chains' x on the       empty: the floorplan's places
                                    south edge
``TOP_CLOCK_CELLS``                 all three test muxes and the   the ``ch_clk`` test mux and the engine
                                    engine mux                     mux; the ``sys_clk`` test mux joins
                                                                   the register block
``TOP_CTS_ENG_*``                   unset: trunk along the spine   centre, channel branches and no
                                                                   column pairs, as above
``TOP_CTS_REST_PAIRS``              one, beside the centre         two, below the centre
``TOP_CTS_CH_TAP``, ``_SYS_TAP``    unset: taps on the spine       a pair and the loads' mean place
``TOP_CTS_PORT_RELAYS``             unset                          ``sys_clk`` relay pair at (175, 15)
``SPARE_GROUP_REGION``              unset                          1, groups keep to their region
``TOP_IR_ROUTED_LOG_RULES``         unset                          the strip pair's block-pin rule
==================================  =============================  ======================================
