Adare-WPC design review
=======================

Rows R1 to R16 are the findings of the design review of the plan. Rows S1 to S4
come from a second review of the clock-control and register-access rules that
the first fixes introduced. Each row gives the failing case, its severity, the
fix now in *Adare-WPC plan* and *Adare-WPC interface*, and the testbench run or
flow run that covers it. The status says how far the fix has reached. A test
counts as passed only once its run is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 17 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A first window of 2,600 valid cycles at one phase is 40 periods and 200
       samples, so the next window starts 200 positions off and positions end
       up with unequal counts.
     - serious
     - ``adc_valid`` rises at a fixed pattern position, the position loads
       ``CAP_START`` there, each window takes ``CAP_PERIODS`` whole periods and
       ignores the rest, and a window that closes early ends the capture with
       ``SHORT_WINDOW``.
     - ``+test=capture``
     - fixed in specification, test planned
   * - R2
     - A pass covers 256 slots while the sequence repeats every 255, so a
       free-running generator slips a position each pass, and slot 255 holds
       whatever the macro held at power-up.
     - minor
     - Generators reload at every pass start. Position 255 is cleared, never
       written by a capture, and broadcast with its field-valid flag low.
     - ``+test=compute``, all 16 phases back to back from a random memory start
     - fixed in specification and lane RTL, test planned
   * - R3
     - A start-to-results-memory figure averaged over 16 passes stays under 80
       even with 200 cycles of fill, so it can hide a slow pipeline.
     - minor
     - ``pass_cycles`` is the largest start-to-hold-register latency of a pass
       (at most 79), and ``pass_interval`` the spacing of back-to-back passes
       (64).
     - ``+test=workload``, judged by the sign-off goal
     - fixed in specification, run planned
   * - R4
     - The bridge moves data only on a firmware request, so pass and capture
       events cannot reach ``reg_irq``.
     - minor
     - Events cross as toggles through synchronizers into sticky status bits,
       and ``reg_irq`` is their masked OR.
     - ``+test=regs``, each event in both modes and its clear
     - fixed in specification and RTL, test planned
   * - R5
     - A firmware accumulator read granted on the edge where a bank writes the
       same word depends on the macro's collision behaviour.
     - minor
     - Accumulator reads are refused with ``reg_err`` while a capture is armed
       or clearing.
     - ``+test=collide``
     - fixed in specification, test planned
   * - R6
     - With every ``eng_clk`` sink at the lanes' latency behind the ``ch_clk``
       root test mux, the accumulators sit 155 to 175 ps after input flops
       limited to 350 ps, against the 80 ps capture skew limit.
     - serious
     - The mux takes ``ch_clk`` from its port buffer (about 30 ps), the
       accumulator side hangs on an early branch at about 310 ps, and the rest
       lands within 100 ps at about 380 ps, with a lane tree of about 150 ps.
     - skew and insertion script on the routed, flat-timed design, capture and
       compute mode, every corner
     - fixed in specification, run planned for the next milestone
   * - R7
     - At FF each clock buffer falls about 2 ps slower than it rises, so eight
       buffers and the muxes cut the low phase of ``sys_clk`` from 470 to about
       448 ps, and a tree tuned at SS misses at FF and TT.
     - serious
     - Roots, mux output and the top's ``eng_clk`` trunk are CKINVDC inverter
       pairs, and each lane's tree keeps to four levels.
     - switch simulation with each corner's delays, at every lane's clock pin
       and leaf flops
     - fixed in specification, run planned for the next milestone
   * - R8
     - Multiply and accumulate in one cycle need about 770 + 500 ps of logic,
       where about 775 ps fit a 941 ps cycle at SS.
     - minor
     - Three stages: weight select registered a cycle ahead, product
       registers, then sum and accumulate.
     - placed timing of the lane at the slow corner in compute mode, in runs/
     - fixed in specification and lane RTL, run planned
   * - R9
     - With synchronous resets only, the ``wr_gate`` flop sees no edge while the
       synthesizer is stopped, so the head keeps writing, and before
       ``ch_clk`` starts ``wr_gate`` is unknown.
     - serious
     - ``wr_gate`` and ``wr_trans`` are ANDed after their output flops with the
       asynchronously asserted channel reset.
     - ``+test=resets`` with ``ch_clk`` stopped high, low and not started,
       and the four-state reset simulation
     - fixed in specification and RTL, test planned
   * - R10
     - If ``ch_clk`` stops in capture mode, engine accesses never complete, and
       ``sys_rst_n`` cannot move the mux because its ``ch_clk`` side has only a
       synchronous reset.
     - serious
     - The ``ch_clk`` side is cleared asynchronously by ``sys_rst_n`` and
       ``FORCE_SYS`` with a clear gate after its clock gate, an activity
       detector lets the bridge refuse accesses, and a channel reset leaves
       the mux alone.
     - ``+test=clocks``, ``ch_clk`` stopped high and low, recovery by
       ``FORCE_SYS`` and by ``sys_rst_n``, an access in the first cycle after
     - fixed in specification and RTL, test planned
   * - R11
     - A switch to ``sys_clk`` mid-capture samples the ``ch_clk`` input flops
       on 941 ps edges, and a switch to ``ch_clk`` mid-pass stalls the lanes
       and loses the interrupt.
     - serious
     - Select writes are refused unless the capture and the engine are idle,
       and the capture enable waits for a synchronized mux-on-``ch_clk``
       status.
     - ``+test=clocks``, a switch attempted in each busy state
     - fixed in specification and register-block RTL, test planned
   * - R12
     - Case analysis on both gate enables, with ``scan_en`` held at 1 in the
       flow, leaves the ``eng_clk`` and gated registers untimed in repair, so
       hold on the shift paths is never fixed.
     - serious
     - Case analysis 0 on the deselected gate's enable only. The flow leaves
       ``scan_en`` free and sets only ``test_mode``.
     - CI's flow run, which fails on an unconstrained endpoint, and the early
       sign-off run in every mode
     - fixed in specification and lane constraints, runs planned
   * - R13
     - The case of R6, found again with the root test mux at about 40 ps and a
       5% derate on about 440 ps adding 22 ps.
     - serious
     - As R6.
     - as R6, at both corners
     - fixed in specification, run planned for the next milestone
   * - R14
     - 1,024 x -32 is exactly the 16-bit minimum, so one extra partial period
       wraps a full-scale negative position without a flag.
     - minor
     - Whole-period windows, ``CAP_PERIODS`` refuses values above 1,024, and a
       sticky ``OVERFLOW`` bit.
     - ``+test=capture``, 1,024 periods of full-scale negative samples and an
       attempt at 1,025
     - fixed in specification, test planned
   * - R15
     - OR2x4 and AO22x2 fall 8 and 5 ps slower than they rise at SS, so the
       combining gate and two test muxes take about 17 ps of the 20 ps
       allowance.
     - minor
     - The combining gate and test muxes are pairs of inverting stages
       (NAND2 into NAND2), and the loss is budgeted per stage at SS and FF.
     - switch simulation at each corner
     - fixed in specification and RTL, run planned for the next milestone
   * - R16
     - A 40-bit sum read as two words can change between the reads, and the
       outcome of a firmware access that meets an engine write is not stated.
     - minor
     - Reading the low word latches the high word, a sticky-bit set wins over
       a clear, and *Adare-WPC interface* states the outcome of each meeting.
     - ``+test=collide``, sums read while the next run overwrites them
     - fixed in specification, test planned
   * - S1
     - With ``ch_clk`` stopped high, ``sys_rst_n`` clears the enable but the
       ICG's latch stays shut on 1, so ``eng_clk`` sticks high once the
       release reopens the clear gate.
     - serious
     - The clear gate stays closed after the release until flops on falling
       ``ch_clk`` edges, cleared with it, show that the latch has taken the
       cleared enable.
     - ``+test=clocks``
     - fixed in specification and RTL, test planned
   * - S2
     - With ``ch_clk`` absent a channel register access never completes, while
       engine accesses are refused even when ``eng_clk`` runs from
       ``sys_clk``.
     - serious
     - Every channel access is refused while ``ch_clk`` is absent, including
       one already waiting. Engine accesses are refused only while the mux is
       on ``ch_clk``.
     - ``+test=clocks``
     - fixed in specification and RTL, test planned
   * - S3
     - If ``ch_clk`` stops during a capture, firmware cannot return the engine
       to ``sys_clk``, because a select write is refused while the capture is
       busy.
     - serious
     - ``FORCE_SYS`` also sets the select to ``sys_clk`` whatever the engine is
       doing, is accepted only while ``ch_clk`` is absent, and the capture
       ends with ``CAPTURE_ABORT`` once ``eng_clk`` runs.
     - ``+test=clocks``
     - fixed in specification and RTL, test planned
   * - S4
     - During a pass, a firmware accumulator read competes with the broadcast
       for the macro's read port.
     - minor
     - The broadcast has priority, and the firmware read waits for a cycle in
       which its macro is free.
     - ``+test=collide``
     - fixed in specification, test planned
