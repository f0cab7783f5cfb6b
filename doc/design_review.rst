Adare-WPC design review
=======================

Rows R1 to R16 are the findings of the design review of the plan. Rows S1 to S4
come from a second review of the clock-control and register-access rules that
the first fixes introduced. Rows F1 to F4 are failures that the layout and
testbench runs found. Row C1 is a change of function made for release 1.3.
Rows P1 to P5 are release 2.0's power cuts and the layout changes that came
with the new base, with the checks that cover them, and rows V1 to V10 the
findings of the review of release 2.0's plan. Rows G1 to G9 are the findings
of the review of release 3.0's speed grade (*Adare-WPC plan*, Speed grade),
made from the requirements and the plan alone. Rows D1 to
D5 are the findings of the review of the derivative's section of the plan
(*Adare-WPC plan*, Derivative adare_wpc_sq), and rows D6 to D10 the risks that
the derivative's trial and first layouts showed. Rows E1 to E4 are faults
of release 4.0's RTL that netlist simulations and release 4.1's benches
found, rows M1 to M7 the findings of the review of release 4.1's two-step
clear and activity detector, made from the requirements and the plan
alone, and rows L1 to L3 the risks that release 4.1's first layouts showed.
Rows K1 and K2 are breaks of the kit's rules in release 4.1's GDS that
sign-off's DRC did not show, reported against the derivative's layout, and
row K3 what sign-off's DRC leaves unread.
Each row gives the failing case, its severity, the fix
now in *Adare-WPC plan*, *Adare-WPC interface* or the flow, and the testbench
run or flow run that covers it. The status says how far the fix has reached.
A test counts as passed only once a sign-off log or a run record shows it.

The statuses rest on these runs of the current RTL and testbench:

* Release 4.2's ``make signoff`` from a clean checkout passed the sign-off
  command on the lane and both tops and every own script on both tops,
  the gap script among them (release-4.2), and sign-off's DRC passed on
  both tops with the further draws of windows listed in *Kit rules 01*.
* Release 4.0's ``make signoff`` from a clean checkout passed the sign-off
  command on the lane and both tops and every own script on both tops
  (release-4.0).

* The sign-off command's bench check passed every item, the top testbench's
  ten runs among them, and its gate simulation passed every item, the runs
  on the synthesized and on the routed netlist, each from four starts
  (release-2.0). The lane's gate simulation passed every item as well.
* Coverage passed 3 of 3 items and mutants 2 of 2 at both levels
  (release-2.0). The review draws of release 1.x catch 29, 29 and 27 of 30
  (*Top mutants 02*), and the default draw's one survivor was proved
  unobservable (*Top mutants 03*).
* Both levels passed a whole sign-off run with the power goals
  (release-2.0).
* The project's own scripts ran on both routed levels and all passed
  (release-2.0).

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
     - fixed in specification and RTL, test passed
   * - R2
     - A pass covers 256 slots while the sequence repeats every 255, so a
       free-running generator slips a position each pass, and slot 255 holds
       whatever the macro held at power-up.
     - minor
     - Generators reload at every pass start. Position 255 is cleared, never
       written by a capture, and broadcast with its field-valid flag low.
     - ``+test=compute``, all 16 phases back to back from a random memory start
     - fixed in specification and lane RTL, test passed
   * - R3
     - A start-to-results-memory figure averaged over 16 passes stays under 80
       even with 200 cycles of fill, so it can hide a slow pipeline.
     - minor
     - ``pass_cycles`` is the largest start-to-hold-register latency of a pass
       (at most 79), and ``pass_interval`` the spacing of back-to-back passes
       (64).
     - ``+test=workload``, judged by the sign-off goal
     - fixed in specification and RTL, run passed with ``pass_cycles`` 71
       and ``pass_interval`` 64; the goal check waits for a whole sign-off run
       of the top
   * - R4
     - The bridge moves data only on a firmware request, so pass and capture
       events cannot reach ``reg_irq``.
     - minor
     - Events cross as toggles through synchronizers into sticky status bits,
       and ``reg_irq`` is their masked OR.
     - ``+test=regs``, each event in both modes and its clear
     - fixed in specification and RTL, test passed
   * - R5
     - A firmware accumulator read granted on the edge where a bank writes the
       same word depends on the macro's collision behaviour.
     - minor
     - Accumulator reads are refused with ``reg_err`` while a capture is armed
       or clearing.
     - ``+test=collide``
     - fixed in specification and RTL, test passed
   * - R6
     - With every ``eng_clk`` sink at the lanes' latency behind the ``ch_clk``
       root test mux, the accumulators sit 155 to 175 ps after input flops
       limited to 350 ps, against the 80 ps capture skew limit.
     - serious
     - The mux takes ``ch_clk`` from its port buffer, ``scan_clk`` joins at
       the mux's combining gate so that no test mux follows the mux, the
       accumulator side hangs on an early branch of four pairs, and the
       lanes and the rest of the top land within 100 ps of it (the latency
       budget in *Adare-WPC plan*, Clock trees). ``eng_clk`` is a
       combinational generated clock, so its latency runs through gates only.
     - ``check-clock-trees`` on the routed, flat-timed design, capture and
       compute mode, SS, TT and FF
     - fixed in RTL, constraints and flow, run passed: capture-mode skew
       78.1, 56.8 and 46.7 ps at SS, TT and FF; ``ch_clk`` insertion 337.0 ps and
       ``eng_clk`` skew 71.2 ps at SS (release-1.2, *Clock structure 01*,
       *Area recovery 01*, *Spare cells 01*)
   * - R7
     - At FF each clock buffer falls about 2 ps slower than it rises, so eight
       buffers and the muxes cut the low phase of ``sys_clk`` from 470 to about
       448 ps, and a tree tuned at SS misses at FF and TT.
     - serious
     - Roots, mux output and the top's ``eng_clk`` trunk are CKINVDC inverter
       pairs, and each lane's tree keeps to four levels.
     - ``check-switch``, 50 switches with each corner's delays, at every lane's
       clock pin and leaf flops
     - fixed in specification and RTL, run passed: shortest ``eng_clk``
       phase 467, 462 and 461 ps at SS, TT and FF against 450 ps (release-1.2)
   * - R8
     - Multiply and accumulate in one cycle need about 770 + 500 ps of logic,
       where about 775 ps fit a 941 ps cycle at SS.
     - minor
     - Three stages: weight select registered a cycle ahead, product
       registers, then sum and accumulate.
     - placed and routed timing of the lane at the slow corner in compute mode
     - fixed in specification and lane RTL, run passed: the multiply stage
       meets by 17.9 ps placed (lane-place-01, lane-place-02) and by 44.9 ps at
       sign-off (release-1.2)
   * - R9
     - With synchronous resets only, the ``wr_gate`` flop sees no edge while the
       synthesizer is stopped, so the head keeps writing, and before
       ``ch_clk`` starts ``wr_gate`` is unknown.
     - serious
     - ``wr_gate`` and ``wr_trans`` are ANDed after their output flops with the
       asynchronously asserted channel reset.
     - ``+test=resets`` with ``ch_clk`` stopped high, low and not started,
       and the four-state reset simulation
     - fixed in specification and RTL, test passed; the four-state reset
       simulation passed on the RTL and both synthesized netlists in all four
       cases (*Own checks 01*)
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
       each
     - fixed in specification and RTL, test passed
   * - R11
     - A switch to ``sys_clk`` mid-capture samples the ``ch_clk`` input flops
       on 941 ps edges, and a switch to ``ch_clk`` mid-pass stalls the lanes
       and loses the interrupt.
     - serious
     - Select writes are refused unless the capture and the engine are idle,
       and the capture enable waits for a synchronized mux-on-``ch_clk``
       status.
     - ``+test=clocks``, a switch attempted in each busy state
     - fixed in specification and register-block RTL, test passed
   * - R12
     - Case analysis on both gate enables, with ``scan_en`` held at 1 in the
       flow, leaves the ``eng_clk`` and gated registers untimed in repair, so
       hold on the shift paths is never fixed.
     - serious
     - Case analysis 0 on the deselected gate's enable only. The flow leaves
       ``scan_en`` free for hold and sets only ``test_mode``, and no stage of
       the flow repairs setup from ``scan_en``, which sign-off holds constant.
     - CI's flow run, which fails on an unconstrained endpoint, and the early
       sign-off run in every mode
     - fixed in specification and constraints, runs passed: the early runs
       of both levels pass the sdc, constrained and exceptions checks, and
       each level's whole sign-off passes them in every mode (release-1.2)
   * - R13
     - The case of R6, found again with the root test mux at about 40 ps and a
       5% derate on about 440 ps adding 22 ps.
     - serious
     - As R6.
     - as R6, at both corners
     - fixed as R6, run passed at SS, TT and FF (release-1.2)
   * - R14
     - 1,024 x -32 is exactly the 16-bit minimum, so one extra partial period
       wraps a full-scale negative position without a flag.
     - minor
     - Whole-period windows, ``CAP_PERIODS`` refuses values above 1,024, and a
       sticky ``OVERFLOW`` bit.
     - ``+test=capture``, 1,024 periods of full-scale negative samples and an
       attempt at 1,025
     - fixed in specification and RTL, test passed
   * - R15
     - OR2x4 and AO22x2 fall 8 and 5 ps slower than they rise at SS, so the
       combining gate and two test muxes take about 17 ps of the 20 ps
       allowance.
     - minor
     - The combining gate and the root test muxes are pairs of inverting
       stages (NAND2 into a NAND3 or NAND2), and the loss is budgeted per stage
       at SS and FF. The engine clock no longer passes a test mux.
     - ``check-switch`` at each corner
     - fixed in specification and RTL, run passed: 461 ps at FF, the
       worst corner, against
       450 ps (release-1.2)
   * - R16
     - A 40-bit sum read as two words can change between the reads, and the
       outcome of a firmware access that meets an engine write is not stated.
     - minor
     - Reading the low word latches the high word, a sticky-bit set wins over
       a clear, and *Adare-WPC interface* states the outcome of each meeting.
     - ``+test=collide``, sums read while the next run overwrites them
     - fixed in specification and RTL, test passed
   * - S1
     - With ``ch_clk`` stopped high, ``sys_rst_n`` clears the enable but the
       ICG's latch stays shut on 1, so ``eng_clk`` sticks high once the
       release reopens the clear gate.
     - serious
     - The clear gate stays closed after the release until flops on falling
       ``ch_clk`` edges, cleared with it, show that the latch has taken the
       cleared enable.
     - ``+test=clocks``
     - fixed in specification and RTL, test passed
   * - S2
     - With ``ch_clk`` absent a channel register access never completes, while
       engine accesses are refused even when ``eng_clk`` runs from
       ``sys_clk``.
     - serious
     - Every channel access is refused while ``ch_clk`` is absent, including
       one already waiting. Engine accesses are refused only while the mux is
       on ``ch_clk``.
     - ``+test=clocks``
     - fixed in specification and RTL, test passed
   * - S3
     - If ``ch_clk`` stops during a capture, firmware cannot return the engine
       to ``sys_clk``, because a select write is refused while the capture is
       busy.
     - serious
     - ``FORCE_SYS`` also sets the select to ``sys_clk`` whatever the engine is
       doing, is accepted only while ``ch_clk`` is absent, and the capture
       ends with ``CAPTURE_ABORT`` once ``eng_clk`` runs.
     - ``+test=clocks``
     - fixed in specification and RTL, test passed
   * - S4
     - During a pass, a firmware accumulator read competes with the broadcast
       for the macro's read port.
     - minor
     - The broadcast has priority, and the firmware read waits for a cycle in
       which its macro is free.
     - ``+test=collide``
     - fixed in specification and RTL, test passed
   * - F1
     - With the measured lane of 53.568 x 54.000 um, four accumulator macros in a
       column stand 140.9 um, taller than the 122.2 um of a 2.2:1 core at 52%.
       The core grew to 142.56 um and the utilization outside the lanes came to
       23.3% at the floorplan and 25.2% placed (top-place-01), so 52% could not
       be reached at 2.2:1.
     - serious
     - Accumulator macros in columns of three, three and two with 9.6 um
       streets between their rows, lanes abutting in their rows, and the outline
       set by the arrangement's width at 2.2:1, a core of 272.160 x 123.660 um
       (commit 482d6e8).
     - utilization check of the routed top (``make check-top``,
       ``check-utilization``)
     - fixed in flow, run passed: 48.8% placed and 51.0% routed with the
       spares (50.8% without), within the check's window of 50 to 57% for
       the routed layout (release-1.2, *Area recovery 01*)
   * - F2
     - A channel reset in mid-window cleared the input valid flop at once, while
       its synchronized status reached the engine two edges later, so the
       window looked closed early and the capture ended with ``SHORT_WINDOW``
       instead of ``CAPTURE_ABORT`` (``+test=resets``, three reset instants).
     - minor
     - A flag registered with the input flops marks the cycle of the reset, and
       the capture ends with ``CAPTURE_ABORT`` (commit afcc576).
     - ``+test=resets``, a channel reset at six instants of a capture
     - fixed in RTL, test passed
   * - F3
     - An engine access made while a forced clear was under way was refused,
       although *Adare-WPC interface* lets it wait for the switch
       (``+test=clocks``, the first engine read after ``FORCE_SYS``).
     - minor
     - The mux stops counting as on ``ch_clk`` once a clear is requested, so
       the access waits for the switch (commit 298c658). The interface states
       the 32-cycle wait after ``FORCE_SYS`` and after ``sys_rst_n`` is asserted.
     - ``+test=clocks``, recovery by ``FORCE_SYS`` with ``ch_clk`` stopped high
       and low
     - fixed in specification and RTL, test passed
   * - F4
     - The register port's read decode and multiplexer took 461 ps behind the
       520 ps input budget, and ``reg_addr`` to ``reg_rdata`` missed setup by
       111.5 ps at SS (top-place-02).
     - serious
     - The register port is sampled into flops before the decode, and local
       accesses take one more cycle, within the four that the interface allows
       (commit cac99ce).
     - placed timing of the top, ``sys_clk`` at SS
     - fixed in RTL; the worst path of the routed top's flat timing is now a
       scan input into lane 3 (-72.5 ps, *Own checks 01*), and the top's own
       placed timing has no run record yet
   * - C1
     - Firmware learns that a switch of ``eng_clk`` has completed only by
       polling ``STATUS.ENG_ON_CH``, and an interrupt added for it must be
       visible to firmware in ``ID``.
     - minor
     - ``ENG_SWITCHED`` (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 7) is set by
       every change of ``ENG_ON_CH``, forced switches included, and follows
       the rules of the other events. ``ID`` reads 0xADA30002.
     - ``+test=switched``, switches both ways, ``FORCE_SYS`` with ``ch_clk``
       stopped high and low, ``sys_rst_n`` on ``ch_clk``, a clear swept
       through the cycle of the switch; read-backs in ``+test=regs`` and
       ``+test=scan``
     - added in specification and RTL, test passed (*Bench 02*); made on
       the release-1.2 top in metal alone, with equivalence to the new RTL
       proved by the ECO stage and by sign-off, and the bench run on the
       ECO's routed netlist in sign-off's gate simulation (*ECO switched 01*,
       release-1.3)
   * - P1
     - Every SRAM clock pin takes ``eng_clk`` ungated, and Liberty charges
       1.345 pJ for each edge, so the ten macros draw 50.9 mW of clock-pin
       power in compute mode, where the broadcast reads one accumulator
       macro of eight in a cycle and the capture writes none (*Power 02*).
     - serious
     - Each SRAM port's clock passes a clock gate enabled by that port's
       access, with ``scan_en`` as its test enable, beside the macro and
       driving its pin through a buffer of its own (*Adare-WPC plan*,
       SRAM clock gates).
     - sign-off's power run (release-2.0); the SRAM clock check, which
       fails on a copy with one gate's enable tied high (*SRAM clocks 01*);
       the bench, equivalence and the clock-gating checks of sign-off's
       slack check in every mode
     - fixed in RTL and layout, power signed off
   * - P2
     - A gate that stays enabled changes only power: the bench and the
       equivalence check pass it, since a macro ignores an edge without its
       enable.
     - minor
     - The SRAM clock check counts each pin's edges against its port's
       accesses over the workload, on the RTL in CI and on the final
       netlists in the own checks.
     - ``make check-sram-clocks``, ``check-sram-clocks-bad``
     - check in place; the same mutant of the lane's accumulator cut is
       caught by no check (*Lane power 01*)
   * - P3
     - The accumulator's upper 14 bits load with every word although they
       change only on the low part's carry or borrow, about 7% of words.
     - minor
     - They load only on the carry or borrow and at a pass's first word
       (*Lane power 01*).
     - the lane bench, coverage and mutants; equivalence of old against
       new regressor; the lane's sign-off power run
     - fixed in RTL, 0.09 to 0.20 mW a lane at two placements
   * - P4
     - Release 1.3's change of the register block used every ``sys_clk``
       spare flop and took gates up to 185 um away, so a later change of
       the block could not be made in metal on that base.
     - serious
     - Six spare groups of ten gates and a ``sys_clk`` flop stand among the
       register block's cells (*Adare-WPC plan*, Spare cells).
     - the floorplan and spare check, which fails on a copy with those
       groups moved 60 um away (``make check-top-spares-bad``)
     - fixed in layout, check passed (release-2.0)
   * - P5
     - The ``ID`` revision came from constants that synthesis folds into the
       read multiplexer, so a revision change needed new gates.
     - minor
     - One kept tie cell a bit, and the ECO stage moves a changed bit's
       loads onto a tie of the new value (*Adare-WPC plan*, Revision ties).
     - the revision rehearsal on the new base, with ``[frozen]``, equiv and
       drc passing (*ECO revision 01*); ``make eco-tie-bad``
     - fixed in RTL, rehearsed
   * - V1
     - Summed from the segment table, the release-1.2 accumulator side lands
       at up to 416.3 ps and the capture skew at 84.8 ps, against the 78.1 ps
       measured.
     - minor
     - None needed: the sum takes each segment's latest sink, which no
       single sink follows, so it bounds the skew from above. The figure is
       the own clock check's, taken sink by sink on the flat layout.
     - the own clock check (release-2.0)
     - no change
   * - V2
     - The SRAM gates put the accumulator macros' clock pins about 30 ps
       later, inside the capture skew's accumulator group, with 1.9 ps of
       release 1.3's margin left.
     - serious
     - The macros stay in the group. The capture input flops hang directly
       on a stacked chain of pairs, and the accumulator side on three pairs
       and no tree wait, so that the structure sets the offsets.
     - the own clock check, capture skew 50.1 ps at SS (release-2.0)
     - fixed in layout, check passed
   * - V3
     - A macro's ``rclk`` and ``wclk`` now have separate gates, so the
       read-modify-write path from a macro's read clock to its own write
       pins sees two clock branches and their derate, and hold into the
       macro pins moves with the gate delay.
     - serious
     - Kept: one gate a port saves about 2.5 mW more than one a macro. The
       paths are timed and repaired as any other.
     - sign-off's slack check, worst setup +28.4 ps at SS on exactly that path, from ``u_acc_ram2``'s read clock to its own write pins (release-2.0)
     - measured, slack met
   * - V4
     - With ``scan_en`` held at 1 in shift mode, a timer that passes no edge
       through a gate whose enable is held at 1 leaves the gated registers
       and the SRAM pins untimed.
     - serious
     - None in the design: sign-off times registers behind such gates, and
       the flow leaves ``scan_en`` free. The scan capture cycle
       (``test_mode`` 1, ``scan_en`` 0) is not one of the three modes and is
       not timed, as in every release.
     - sign-off's slack check in shift mode (release-2.0)
     - no change; scan capture untimed, listed
   * - V5
     - A lane clock stopped outside a pass would lose configuration writes
       and the lane's synchronous reset.
     - serious
     - The candidate was not built (*Lane power 01*).
     - none
     - not adopted
   * - V6
     - Candidate enables that leave out the synchronous reset leave flops
       uncleared, and a ``res_data_q`` enable on the select's change itself
       would capture the old select's sum.
     - minor
     - Only the accumulator's upper part was adopted, which has no reset and
       loads at every pass's first word. The ``res_data_q`` enable was
       measured and taken out.
     - the lane bench and mutants (*Lane power 01*)
     - no change to the adopted cut
   * - V7
     - The register block's spares were counted in all, not by kind, so a
       change with many selects or inverters could still run short.
     - minor
     - The groups hold twelve gates of seven kinds, and the floorplan check
       wants twice release 1.3's change kind by kind.
     - the floorplan and spare check and its refused copy (release-2.0)
     - fixed in layout, check passed
   * - V8
     - Layout repair can copy a revision tie, and a moved bit makes live a
       read-select arc that the base's constant left untimed.
     - minor
     - The patch builder moves the pins of repair's copies too, and the
       revision rehearsal signs off slack as well as frozen, equivalence and
       DRC.
     - ``make rehearse-revision`` (*ECO revision 01*)
     - fixed in the ECO stage, rehearsed
   * - V9
     - The plan cited the power figures as the specification's limits
       without saying that they are goals.
     - minor
     - The plan names them as the specification's power goals.
     - none
     - fixed in the plan
   * - V10
     - Three statements of the plan still described the SRAM clocks as
       ungated and the RTL as changed once since the freeze.
     - minor
     - Updated.
     - none
     - fixed in the plan
   * - G1
     - ``OVERFLOW`` pulsed in every overflowing cycle. With ``eng_clk`` on a
       ``ch_clk`` as fast as ``sys_clk``, two pulses one cycle apart flip the
       event toggle twice between two ``sys_clk`` samples and the event is
       lost (6 of 600 pairs at 930 ps).
     - major
     - The capture's event pulses at most every second cycle, so flips are
       two ``eng_clk`` cycles apart and always seen.
     - ``make check-grade-crossings`` at 1176, 941 and 930 ps, and
       ``check-grade-overflow-bad`` with the old pulse (*Grade benches 01*)
     - fixed in RTL, checks passed
   * - G2
     - The ``ch_clk`` side of the mux now has the 20 ps duty allowance of
       a 470.5 ps half period, and no duty cycle of the source is stated.
     - minor
     - *Adare-WPC integration notes* state the sources' duty cycle that the
       allowance assumes (50%, as the switch simulation drives them).
     - ``make check-grade-switch`` at 941 ps, SS, TT and FF
     - documented, check passed
   * - G3
     - Runs with ``ch_clk`` at 930 ps lie outside the timed 941 ps.
     - minor
     - Gate-level runs use 941 ps alone; 930 ps stays in the RTL benches,
       which model the ratio and no delay.
     - ``make grade-checks``
     - fixed in the checks
   * - G4
     - No sign-off mode timed ``scan_en`` itself, held at 1 in shift and 0
       in scan capture.
     - minor
     - ``scan_capture`` leaves ``scan_en`` free, which also times its paths
       to every scan enable and clock-gate test enable.
     - sign-off's ``scan_capture`` mode
     - fixed in the constraints
   * - G5
     - The checks at 941 ps were outside ``make signoff``.
     - minor
     - ``grade-checks`` is one of the own checks that ``make signoff`` runs.
     - ``make signoff``
     - fixed in the flow
   * - G6
     - At equal periods a bench sees one phase between the clocks.
     - minor
     - The grade switch bench stretches one ``ch_clk`` low phase before each
       switch, and the directed checks sweep the phase, so select edges fall
       in every one of 12 phase bins.
     - ``make check-grade-switch``, ``check-grade-crossings``
     - checks passed
   * - G7
     - The ``sys_rst_n`` minimum length left out a switch to ``ch_clk``
       already under way, and summed steps that run in parallel.
     - minor
     - The plan counts the longest chain (19 cycles, 13 of margin).
     - the top bench's reset steps at 941 and 930 ps (``check-grade-bench``)
     - fixed in the plan
   * - G8
     - The NRZ window's aim assumed no hold repair, which the window cannot
       spare.
     - major
     - The flops stand on the spine and the wire from their pins gives the
       hold delay (*Adare-WPC plan*, NRZ input window).
     - sign-off timing (*Speed grade 01*)
     - fixed in layout
   * - G9
     - Power is taken from the locked bench, whose ``ch_clk`` runs at
       1176 ps, so ``ch_clk``-domain power at 941 ps is undercounted.
     - minor
     - Listed as an estimate in *Adare-WPC integration notes*.
     - none
     - open, listed
   * - D1
     - Eight accumulator macros in one lane slot take 66.9 um abreast or
       69.4 um in two rows, and 2,247 of the slot's 2,893 um2 before the
       banks and the mux.
     - serious
     - The ninth slot stands at the east end of a row beside a strip: four
       macros in the slot as two facing pairs, four in the strip as one
       facing pair two high, the results macros and the register block up
       the strip toward the register port.
     - the derivative's floorplan check on its floorplan (``make
       check-floorplan-sq``, in CI, with ``check-floorplan-sq-bad``) and the
       two trial arrangements (*Derivative floorplan 01*)
     - fixed in the floorplan, check passed
   * - D2
     - A slot in the middle of a row leaves two lanes 53.6 um apart, far
       over the 12 um channel limit.
     - minor
     - The slot is at the end of its row, so the lanes of each row abut and
       only the two row channels lie between lanes.
     - the floorplan check's channel items and ``check-utilization``
     - fixed in the floorplan, check passed
   * - D3
     - Channels of 9 um are off the lanes' 2.16 um grid, and 10.8 um
       channels with the strip give a die of 35,638 um2, over the goal.
     - minor
     - 8.64 um channels, as ``adare_wpc``'s spine; the die is
       191.808 x 183.600 um (35,215.9 um2).
     - sign-off's die-area goal and the floorplan check's channel items
     - fixed in the floorplan, checks passed
   * - D4
     - ``scan_clk`` enters on the west edge and must reach test muxes at the
       north and south edges and the engine mux in the macro region.
     - minor
     - Its routes are planned with the trees (*Adare-WPC plan*, Derivative
       adare_wpc_sq, Clock trees), and shift and scan capture are timed on
       the derivative.
     - sign-off's shift and scan capture modes on the derivative, and the
       scan shift simulation on its final netlists (``check-scan``)
     - fixed in layout, checks passed
   * - D5
     - The south-row trunk to the north-west lane is about 50 um longer
       than the middle row's, where release 3.0's ``eng_clk`` skew was
       already 92.2 of 100 ps.
     - minor
     - Both rows were placed and globally routed, and the middle row kept,
       with 12 ps of margin in the tree stage's estimate against 3.4 ps.
     - *Derivative floorplan 01*; the own clock check on the derivative at
       SS, TT and FF (``check-clock-trees``)
     - fixed in the floorplan, check passed
   * - D6
     - The broadcast's last hop to the two western lanes of the upper
       channel is 157 to 166 um, over the plan's 150 um for a hop.
     - minor
     - Kept: setup meets the period on every broadcast path, and the lane
       inputs read well over 100 ps of slack at SS.
     - the path classes at SS (``make path-classes-top``, *Derivative 01*)
     - open, listed
   * - D7
     - Spare groups at the edge of a placement region lost cells to the
       legalizer, up to 90 um from their group, and the spare reach failed.
     - minor
     - A group whose centre lies in a region keeps its cells inside it
       (``SPARE_GROUP_REGION``).
     - the floorplan and spare check on the routed derivative (``make
       TOP_NAME=adare_wpc_sq check-top``)
     - fixed in the flow, check passed
   * - D8
     - The glitch-free mux's ``sys_clk`` side stands at the south edge, 170
       um from the ``sys_clk`` pin, and sign-off read a 135.8 ps clock slew
       at TT on its 35 pins.
     - major
     - A relay pair beside the mux takes those loads from the pin's pair
       (``CTS_PORT_RELAYS``).
     - sign-off's clock checks on the derivative
     - fixed in the flow, sign-off passed (release-4.0)
   * - D9
     - The derivative's layout put clock edges where release 3.0's did not:
       the mux's cleared flops and the capture's sample stage showed
       timing-check violations in the switch simulation.
     - minor
     - Two bounded classes of the switch check, each with a case that must
       fail (*Switch checks 03*, and the stage registers joined the static
       crossing).
     - ``make check-switch`` at SS, TT and FF on the derivative, and
       ``check-switch-clear-bad``
     - fixed in the check, check passed
   * - D10
     - The derivative's ``sys_clk`` pair and test mux stand where
       legalization and the register block's region put them, 65 and 92 um
       from the pin, and the test mux hangs on the relay pair by the south
       edge, so ``sys_clk`` runs south and back.
     - minor
     - Kept for this release: insertion reads 316.2 ps at SS, within the
       350 ps limit with 33.8 ps to spare, and sign-off passes.
     - the own clock check on the derivative (``check-clock-trees``)
     - open, listed
   * - E1
     - A ``ch_clk`` that stopped with the ``ch_clk`` side's enable at 1 and
       came back near the end of the 32-cycle wait of a forced switch
       (``FORCE_SYS`` or ``sys_rst_n``) passed its first two pulses, and the
       clear gate cut the one whose high phase it met, down to 0 ps at the
       lanes (a netlist synthesized from release 4.0's RTL, both clocks at
       941 ps).
     - serious
     - The clear works in two steps: the enable stages are cleared at the
       24th cycle through the ICG's latch, the clear gate closes at the 32nd
       (*Adare-WPC plan*, Glitch-free mux).
     - ``make check-switch-return`` at SS, TT and FF, and
       ``check-switch-return-bad`` on a mux that clears at the 32nd cycle
       alone
     - fixed in RTL, tests passed on both tops
   * - E2
     - In the same case a capture armed on ``ch_clk`` stayed armed for the
       two ``eng_clk`` edges that ``eng_on_ch`` needed to fall, and those
       could come from ``sys_clk`` while the returning ``ch_clk`` ran the
       capture's input flops, so the compute-mode static crossing's reason
       was false.
     - major
     - ``leaving`` lowers ``eng_on_ch`` in the cycle after the request, and
       ``eng_on_ch`` gates every use of the input flops.
     - ``make check-forced-switch`` case (a), returns before, between and
       after the two steps; ``check-forced-switch-bad`` on a capture without
       the gate; sign-off's crossing check
     - fixed in RTL, tests passed
   * - E3
     - With ``ch_rst_n`` low, a ``STATUS`` read held across the end of
       ``sys_rst_n`` read 0x02, because the channel reset's synchronizer and
       the activity detector showed their reset values.
     - minor
     - Both run through ``sys_rst_n``, and a channel absent at the end of
       the reset sets ``CH_CLK_LOST`` then (*Adare-WPC plan*, Activity
       detector).
     - ``make check-status-reset`` and its bad case, and the same bench in
       sign-off's coverage and mutants
     - fixed in RTL, tests passed
   * - E4
     - At a ``ch_clk`` of 8.5 to 9.41 ns a ``sys_rst_n`` of 32 cycles could
       end before the channel side answered an access in flight, and the
       first access after the reset took that late acknowledge and its data
       (168 of 171 such loops over 60 seeds).
     - serious
     - The channel side acknowledges an access only while its request is
       still up (*Adare-WPC plan*, Minimum lengths).
     - ``make check-forced-switch`` case (c), seeds 1 to 40
     - fixed in RTL, test passed
   * - M1
     - The plan said that a clear withdraws the ``ch_clk`` selection at once
       and also that a request is held until the ``ch_clk`` side has
       answered. Read the first way, a switch to ``ch_clk`` stalled by a
       stopped clock would let the ``sys_clk`` side start while the
       ``ch_clk`` side could still open.
     - serious
     - None in the RTL, which holds the request until the side answers or
       the clear reaches its 32nd cycle. The plan now states both rules.
     - not tested: no bench stalls a switch half-way before a forced one
     - fixed in specification, open, listed
   * - M2
     - The enable clear at the 24th cycle can meet a returning ``ch_clk``
       rising edge within the ICG latch's setup and hold window, which can
       give a short pulse while the clear gate is still open.
     - serious
     - None: a window of some tens of picoseconds around the clear, for a
       clock whose first or second returning edge lands there. The plan
       names it.
     - not simulated
     - open, listed
   * - M3
     - The plan counted the bridge's handshake in the 32-cycle minimum of
       ``sys_rst_n``, which it exceeds above a ``ch_clk`` of about 3.9 ns
       (73 cycles at 9.41 ns).
     - serious
     - The bridge starts no request before it has seen the acknowledge low,
       and with E4 ignores a late one, so the reset need not cover it.
     - ``make check-forced-switch`` case (c)
     - fixed in RTL and specification, test passed
   * - M4
     - ``ENG_SEL`` = 1 is accepted while the clear is still running after
       ``FORCE_SYS`` has been written back to 0.
     - minor
     - None in the RTL: the selection stays withdrawn until the clear has
       run out. The plan states it.
     - ``make check-forced-switch`` case (b)
     - fixed in specification, test passed
   * - M5
     - ``leaving`` can meet an ``eng_clk`` edge from a ``ch_clk`` that came
       back within the detector's latency before the ``FORCE_SYS`` write or
       in the cycle after it, and that one edge can then end the capture
       without its event.
     - minor
     - None. The plan states the window.
     - not simulated
     - open, listed
   * - M6
     - Whether ``CH_CLK_LOST`` is set after both resets depends on which is
       released first.
     - minor
     - The ``CH_CLK_LOST`` row gives both outcomes.
     - ``make check-forced-switch`` case (d)
     - fixed in specification, test passed
   * - M7
     - The resets table said that ``ch_rst_n`` clears the activity detector,
       which takes no reset.
     - editorial
     - The table says that it holds the detector at absent.
     - none
     - fixed in specification
   * - L1
     - An SRAM clock gate hangs a number of levels above its registers'
       nearest leaf, and on the derivative's first layout of release 4.1
       the count stopped on the net inside an inverter pair, so results
       macro 1 was clocked on the inverted ``eng_clk``.
     - serious
     - A pair counts as one level (*Clock gates 01*).
     - sign-off's equivalence and RTL checks on both tops
     - fixed in the flow, sign-off passed (release-4.1)
   * - L2
     - A synthesis clock gate, named after no unit, joined no placement
       region, and legalization put the gate of the idle count 45 um from
       its registers in the register block's band (``sys_clk`` insertion
       354.2 ps, limit 350).
     - major
     - A gate whose registers all belong to a region joins that region.
     - the own clock check (``check-clock-trees``)
     - fixed in the flow, check passed (release-4.1)
   * - L3
     - The tree builder's buffers in a region's box were legalized out of
       it, and the root buffer of the derivative's capture input flops stood
       64 um from them (``ch_clk`` skew 92.5 ps, limit 80).
     - major
     - A tree buffer in a region's box joins the region.
     - the own clock check
     - fixed in the flow, check passed (release-4.1)
   * - K1
     - In release 4.1's ``adare_wpc_sq``, a row piece 0.432 um wide between
       the strip's east accumulator macros and the core's edge took two M5
       supply straps 24 nm wide from the grid generator's channel repair,
       each ending flush with its V5 cut: V5.M5.EN.1 at (189.852, 89.457) um,
       seen by sign-off's DRC only in windows drawn with ``--seed 8``.
     - serious
     - Row pieces narrower than an M5 strap pair with its spacing (0.456 um)
       are removed at the floorplan, and the floorplan stops on any M5
       supply strap under 0.12 um (*Adare-WPC plan*, Power grid; *Kit rules
       01*).
     - ``make check-power-grid-bad`` and ``make check-power-grid-sq-bad``
       (the second in CI); sign-off's DRC with ``--seed 8`` and the other
       seeds listed in *Kit rules 01*
     - fixed in the flow, sign-off passed (release-4.2, *Kit rules 01*)
   * - K2
     - Signal wires ran 21 nm from the 34 nm sides of the M3 pads of the
       supply via stacks, under the 25 nm that the tip-to-side rule asks of
       an edge of 36 nm or less: 619 gaps in ``adare_wpc`` and 456 in
       ``adare_wpc_sq``. The router takes only edges under 25 nm as line
       ends, and the kit deck's rule drops every gap that touches a long
       edge.
     - serious
     - Each pad stands inside a ring of M3 routing obstructions 18 nm from
       it, drawn at the start of global routing (*Adare-WPC plan*, Power
       grid).
     - ``make check-short-gaps`` (own script on both tops) and its bad case
     - fixed in the flow, check passed (release-4.2)
   * - K3
     - Sign-off's DRC reads a die of over 36 windows of 10 um on a fifth of
       them (73 of 364 on ``adare_wpc``, 76 of 380 on the derivative), so a
       fault in the others goes unseen, and its deck drops every M1 to M3
       gap at a short edge that touches a long edge.
     - major
     - The M1 to M3 tip rules are measured over the whole die by an own
       script; for the other rules, sign-off's DRC was run with further
       draws of windows on each top of release 4.2 (*Kit rules 01*). No
       check reads every rule over the whole die.
     - ``make check-short-gaps``; sign-off's DRC with the seeds listed in
       *Kit rules 01*
     - open: a ``tool:`` row on sign-off's DRC in the pending list
