Adare-WPC integration
=====================

Adare-WPC is delivered as a hard block with its GDS, LEF, Liberty timing
model, netlist, parasitics and constraints. Its ports and registers are
specified in *Adare-WPC interface*, and its structure in *Adare-WPC plan*. This
manual lists what the SoC must provide around it.

Clocks
------

============  ==============================  ==================================================
Clock         Source                          Requirement
============  ==============================  ==================================================
``sys_clk``   core PLL, 1.0625 GHz (941 ps)   runs whenever ``sys_rst_n`` is low and while the
                                              block is in use
``ch_clk``    channel synthesizer, up to      runs while ``eng_clk`` is selected on it or is
              850 MHz (1176 ps)               being switched to or from it, and during
                                              ``ch_rst_n``
``scan_clk``  tester, 100 MHz                 scan test only
============  ==============================  ==================================================

``sys_clk`` and ``ch_clk`` are asynchronous to each other. Their jitter is
covered by the setup uncertainty of 30 ps on ``sys_clk`` and 35 ps on
``ch_clk``. The switch simulation assumes a 50% duty cycle at the clock pins,
and any duty-cycle error of the SoC's clocks counts against the minimum
``eng_clk`` phase of 450 ps.

Firmware selects ``sys_clk`` before the channel synthesizer is retuned or
stopped. A ``ch_clk`` that stops while it is selected halts the engine until
firmware recovers it (see Firmware sequences). A ``ch_clk`` whose period
exceeds 16 ``sys_clk`` periods (15 ns) is taken as stopped.

Resets
------

=============  ===============================  ======================================
Reset          Minimum length                   Notes
=============  ===============================  ======================================
``sys_rst_n``  32 cycles of a running           may be asserted with ``ch_clk``
               ``sys_clk``                      stopped, returns ``eng_clk`` to
                                                ``sys_clk``
``ch_rst_n``   16 cycles of a running           ``wr_gate`` and ``wr_trans`` are low
               ``ch_clk``                       from the moment it falls, with or
                                                without ``ch_clk``
=============  ===============================  ======================================

Both resets are asserted asynchronously and may be released at any time,
because they are synchronized inside. They need no order between them. At
power-up ``ch_rst_n`` is held low until ``ch_clk`` has run for 16 cycles, so
that the write gate stays off while the synthesizer starts. A register request
that is high when ``sys_rst_n`` ends is taken in the first cycle after it.

After ``sys_rst_n`` is asserted, as after a ``FORCE_SYS`` write, ``eng_clk``
leaves ``ch_clk`` only after a wait of 32 ``sys_clk`` cycles (*Adare-WPC
interface*, Local registers). A ``ch_clk`` that still runs is first stopped by
the mux's handshake, so no ``eng_clk`` phase is cut and the memories keep their
contents through a core reset, whatever the clock selection. With ``ch_clk``
stopped, ``eng_clk`` runs from ``sys_clk`` within 40 ``sys_clk`` cycles of the
assertion, which can be after a reset of the minimum length has ended.

Port timing
-----------

Budgets are the SoC's share of the cycle, counted from the mean clock arrival
at the block's port registers, and their minimum is 0. An input arrives no
later than its budget after that arrival and no earlier than the arrival. An
output settles at its pin no later than its budget before the next arrival,
which leaves the budget to the SoC, and changes no earlier than the arrival.
The Liberty model gives the clock arrival at the port registers, planned at
about 300 ps for ``sys_clk`` and 330 ps for ``ch_clk`` and at most 350 ps.

=================================================  ===========  =========  ======
Ports                                              Clock        Direction  Budget
=================================================  ===========  =========  ======
``reg_req``, ``reg_we``, ``reg_addr``,             ``sys_clk``  in         520 ps
``reg_wdata``
``reg_ack``, ``reg_err``, ``reg_rdata``,           ``sys_clk``  out        520 ps
``reg_irq``
``nrz_data``, ``nrz_gate``                         ``ch_clk``   in         650 ps
``adc_sample``, ``adc_phase``, ``adc_valid``       ``ch_clk``   in         470 ps
``wr_trans``, ``wr_code``, ``wr_gate``             ``ch_clk``   out        590 ps
=================================================  ===========  =========  ======

NRZ bits sampled at edge n appear on the write-symbol pins from edge n+3, four
``ch_clk`` cycles after the formatter launched them, with ``nrz_gate`` delayed
alike into ``wr_gate``. This latency is fixed and does not depend on the data,
the gate or the register settings.

Pin sides
---------

=====  ============================================================================
Side   Ports
=====  ============================================================================
West   register port (``reg_*``), formatter (``nrz_data``, ``nrz_gate``)
East   ADC (``adc_*``), write symbols (``wr_*``), ``sys_clk``, ``ch_clk``,
       ``sys_rst_n``, ``ch_rst_n``
South  ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
=====  ============================================================================

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid is an M6 and M7 mesh,
and the SoC connects to the M7 straps from above. The static drop inside the
block is at most 3% of the supply on each rail, counted from those straps and
shared as 2% at the top level and 1% inside each lane. The drop in the SoC's
grid up to the straps is outside this share. The memories are counted at
19 mW (eight two-port macros at 2.0 mW and two single-port macros at 1.5 mW).
The cell power is reported by sign-off for the compute-mode workload.

Scan and test
-------------

``test_mode`` is static, 0 in operation and 1 in scan test, and ``scan_en`` is
1 while shifting. Outside scan test both are held at 0. There are 20 chains,
shifted on ``scan_clk`` at up to 100 MHz, each within one clock tree (*Adare-WPC
plan*, Scan). The tester holds ``sys_rst_n`` and ``ch_rst_n`` high during test.
Each lane's chains reach their outputs through a gate with ``test_mode``, so
``scan_out[15:0]`` are 0 outside scan test. ``scan_out[19:16]``, the top's own
chains, follow their last flops and toggle in operation, so the SoC must not
rely on their value outside scan test. The SRAM macros are not on the chains,
and the block contains no memory self-test. After test, ``test_mode`` returns
to 0 and both resets are applied for their minimum lengths. The functional
state and the memory contents are then undefined.

Firmware sequences
------------------

Values are written in hexadecimal. Each sequence starts with no access
outstanding, and a refused access (``reg_err``) means that a condition below
did not hold.

Select ``ch_clk``
  Read ``STATUS`` and continue when ``CH_CLK_ACTIVE`` is 1 and
  ``CAPTURE_BUSY`` and ``RUN_BUSY`` are 0. Write ``CLOCK_CTRL`` = 0x1 and poll
  ``STATUS`` until ``ENG_ON_CH`` is 1.

Select ``sys_clk``
  With ``CAPTURE_BUSY`` and ``RUN_BUSY`` at 0, write ``CLOCK_CTRL`` = 0x0 and
  poll ``STATUS`` until ``ENG_ON_CH`` is 0. This comes before any retuning of
  the channel synthesizer.

Clear
  With no capture armed and no run in progress, write ``CAP_CTRL`` = 0x4 and
  poll ``CAP_STATUS`` until ``CLEARING`` is 0 (130 ``eng_clk`` cycles).

Arm a capture
  Load ``PRECOMP[0..15]`` and set ``WR_CTRL`` (``SOURCE`` = 0, ``ENABLE`` = 1)
  for writing the pattern. Select ``ch_clk`` and clear. Write ``CAP_START``,
  ``CAP_PERIODS`` and ``CAP_WINDOWS``, keeping the periods that any one phase
  receives after the clear at 1,024 or fewer. Write ``IRQ_ENABLE`` = 0x4F
  (capture events and ``CH_CLK_LOST``) and ``CAP_CTRL`` = 0x1. On ``reg_irq``,
  read ``IRQ_STATUS`` and write the set bits back to clear them. After
  ``SHORT_WINDOW`` or ``CAPTURE_ABORT`` the accumulators are partial, and the
  capture is repeated from the clear.

Run passes
  Select ``sys_clk``. Write words 0 and 4 to 7 of each ``REGRESSOR[r]``
  (0x300 + 8r + k). Write ``IRQ_ENABLE`` with ``PASS_DONE`` or ``RUN_DONE``,
  then ``PASS_CTRL`` = 0x1 + (``FIRST_PHASE`` << 4) + (``PHASE_COUNT`` << 8),
  for example 0x1001 for all 16 phases from phase 0. Configuration is not
  written again until ``RUN_DONE``.

Read results
  The sums of phase p can be read once its ``PASS_DONE`` is raised. Read
  ``RESULT[i]`` half 0 (0x400 + 2i), then half 1 (0x401 + 2i), for
  i = 32p + r. The sum is half 1 bits 7:0 above the 32 bits of half 0, a
  40-bit two's complement value.

Recover from a stopped ``ch_clk``
  On ``CH_CLK_LOST``, read ``STATUS``. If ``ENG_ON_CH`` is 1, write
  ``CLOCK_CTRL`` = 0x2, poll ``STATUS`` until ``ENG_ON_CH`` is 0 (within 40
  ``sys_clk`` cycles of the write), and write ``CLOCK_CTRL`` = 0x0. Engine
  accesses made meanwhile wait for the switch. An armed capture ends with
  ``CAPTURE_ABORT``. A ``sys_rst_n`` has the same effect on the clock. When
  ``CH_CLK_ACTIVE`` is 1 again, write ``WR_CTRL`` and ``PRECOMP`` again,
  because a channel write that was refused while the clock was absent may have
  taken effect on its return.
