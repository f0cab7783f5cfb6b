Bench 02: ENG_SWITCHED and ID revision 2
========================================

Release 1.3 adds one interrupt, ``ENG_SWITCHED`` (``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 7), which is set whenever ``STATUS.ENG_ON_CH`` changes,
and raises the ``ID`` revision to 2 (*Adare-WPC interface*, Local
registers). The testbench was extended from the interface before the RTL
was changed, and was run by the sign-off command's bench check on the
release-1.2 RTL, where the new expectations must fail.

New tests
---------

A tenth run, ``+test=switched``, holds the new tests. Its model of the
interrupt bits is ``interrupt_model`` in the reference model, and it
compares the whole of ``IRQ_STATUS`` after every step.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - reset values and read-back
     - ``ID`` reads 0xADA30002, ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0
       after power-on, and ``IRQ_ENABLE`` reads back bits 7:0 of 0xFFFFFFFF,
       0x80, 0x7F, 0xFFFFFF7F and two random words
   * - switch to ``ch_clk``, ``ENG_SWITCHED`` masked
     - the switch sets bit 7 alone, and ``reg_irq`` stays low with
       ``IRQ_ENABLE`` = 0x7F
   * - ``ENG_SWITCHED`` is sticky
     - the bit stays through 50 cycles, a write of 0, a write of 0x7F and a
       random write with bit 7 clear, and a ``CLOCK_CTRL`` write that changes
       nothing; ``reg_irq`` follows ``IRQ_ENABLE`` bit 7; writing 0x80 clears
       the bit and ``reg_irq`` falls
   * - switch back to ``sys_clk``, bit 7 enabled
     - the switch sets the bit and raises ``reg_irq``; a ``CLOCK_CTRL`` write
       of 0 on ``sys_clk`` and a refused ``FORCE_SYS`` set nothing
   * - forced switch with ``ch_clk`` stopped high, then low
     - ``CH_CLK_LOST`` is set, and the firmware sequence of *Adare-WPC
       integration*, Firmware sequences (clear 0x80, enable bit 7, write
       ``CLOCK_CTRL`` = 0x2, wait for ``reg_irq``) sees ``reg_irq`` within
       44 cycles of the write; writing ``FORCE_SYS`` to 0 sets nothing
   * - clear in the cycle of ``ENG_SWITCHED``
     - a clear of bit 7 is issued from 10 cycles before to 4 cycles after
       the switch's measured latency, repeated until clears have landed
       before, after and in the cycle in which the bit is set; a clear in
       or before that cycle leaves the bit set, a later one clears it
   * - ``sys_rst_n`` of 48 cycles on ``ch_clk``
     - with bit 7 pending and enabled, the reset leaves ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and ``reg_irq`` at 0, and no event follows in 40 cycles
   * - ``sys_rst_n`` of 32 cycles on ``ch_clk`` stopped high, then low
     - ``ENG_ON_CH`` is 0 within 40 cycles; bit 7 may be set once if the
       switch ended after the reset, and after a clear it stays 0 for 60
       cycles; ``CH_CLK_LOST`` is set once the detector sees the stopped
       clock
   * - ``sys_rst_n`` on ``sys_clk``, then switches
     - no event after a reset on ``sys_clk``, and both switches set the bit
       again after the resets

Changed expectations
--------------------

Every test of release 1.2 stays. These expected values changed, because
the new function changes them:

.. list-table::
   :header-rows: 1

   * - File
     - Test and step
     - Release 1.2
     - Release 1.3
   * - ``tb/adare_wpc_tb.sv``
     - ``+test=regs``, reset values and read-only registers (2 reads);
       ``+test=resets``, after each reset of the sweep and of the random
       starts, and during random traffic; ``+test=scan``, in and after scan
       test (2 reads)
     - ``ID`` equal to ``ID_VALUE`` of the RTL package, which followed the
       RTL and so could not catch a wrong revision
     - ``ID`` equal to 0xADA30002, the model's ``ID_EXPECTED``
   * - ``tb/adare_wpc_tb.sv``
     - ``+test=regs``, read-write registers; ``+test=scan``, local
       registers on ``scan_clk``
     - ``IRQ_ENABLE`` reads back the written word AND 0x7F
     - AND 0xFF (``IRQ_MASK``), so a write of all ones reads 0xFF
   * - ``tb/adare_reset_x_tb.sv``
     - every case, ``IRQ_ENABLE`` write
     - 0x7F written
     - 0xFF written, so that the four-state run also carries bit 7 into
       ``reg_irq``; the bench checks no read value

The masks of 0x7F and 0x3F under which ``+test=regs``, ``+test=resets``
and ``+test=scan`` compare ``IRQ_STATUS`` are unchanged. They already left
bit 7 out, and the values they expect do not change.

Run on the release-1.2 RTL
--------------------------

The sign-off command's bench check (``--only lock,design,bench``) on the
release-1.2 RTL with the new testbench, commit 6d66fa1 (bench-02-r12),
failed four of the ten runs and passed the other six::

    FAIL  bench        11 of 15 items passed, 29 s
            fail run/test=regs: BENCH FAIL, after: MISMATCH test=regs t=79.796 ns step="reset values": read 0x000 ID: expected ada30002 under mask ffffffff, seen ada30001
            fail run/test=resets: BENCH FAIL, ... read 0x000 ID after the reset: expected ada30002 under mask ffffffff, seen ada30001
            fail run/test=scan: BENCH FAIL, ... read 0x000 ID in scan test: expected ada30002 under mask ffffffff, seen ada30001
            fail run/test=switched: BENCH FAIL, ... read 0x000 ID of release 1.3: expected ada30002 under mask ffffffff, seen ada30001

``+test=switched`` stopped at the bench's limit of 25 mismatches, among
them::

    MISMATCH test=switched t=331.043 ns step="reset values and read-back": read 0x004 IRQ_ENABLE read-back: expected 000000ff under mask ffffffff, seen 0000007f
    MISMATCH test=switched t=467.488 ns step="switch to ch_clk, ENG_SWITCHED masked": IRQ_STATUS 00000000 after a switch to ch_clk, expected 00000080
    MISMATCH test=switched t=688.623 ns step="switch back to sys_clk, ENG_SWITCHED enabled": reg_irq did not rise within 80 sys_clk cycles of a switch to sys_clk
    MISMATCH test=switched t=1009.504 ns step="forced switch with ch_clk stopped high": IRQ_STATUS 00000000 after FORCE_SYS, expected 00000080
    MISMATCH test=switched t=1608.921 ns step="clear in the cycle of ENG_SWITCHED": ENG_SWITCHED lost: reg_irq never rose with a clear issued 0 cycles after the CLOCK_CTRL write

``+test=regs`` also missed two ``IRQ_ENABLE`` read-backs with bit 7 set
(0xA6 read as 0x26) and ``+test=scan`` two more. Because of the limit, the
reset steps of ``+test=switched`` did not run on this RTL.

Before that run the tests were also tried on a scratch copy of the RTL
with the change of release 1.3, outside the repository, which found two
faults of the testbench: the clear sweep counted a negative wait as
cycles, and the 32-cycle reset steps did not expect ``CH_CLK_LOST`` from
the activity detector, which starts as present after the reset. Both were
fixed before the run above.

Run on the release-1.3 RTL
--------------------------

The RTL change is that of *Adare-WPC interface* alone: ``ID_VALUE`` is
0xADA30002, the register block has eight interrupt bits, and
``irq_set[7]`` is ``mux_on_ch ^ on_ch_last``, where ``on_ch_last`` follows
the mux's status every ``sys_clk`` cycle and has no reset, so that it
tracks the mux through ``sys_rst_n``. The sign-off command's lock, design,
bench, coverage and mutant checks then passed on commit f4d6e86
(bench-02)::

    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 369 s

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 RTL and testbench, commit d12b792 (bench-02-base)
     - Release 1.2 RTL, new testbench (bench-02-r12)
     - Release 1.3 RTL, new testbench (bench-02)
   * - bench
     - 14 of 14 items, nine runs
     - 11 of 15, regs, resets, scan and switched fail
     - 15 of 15, ten runs
   * - coverage, lines and branches
     - 99.764% (847 of 849), 99.712% (346 of 347)
     - not run
     - 99.765% (849 of 851), 99.712% (346 of 347)
   * - mutants, all modules and control logic
     - 29 of 30, 18 of 20
     - not run
     - 29 of 30, 19 of 20
   * - ``pass_cycles``, ``pass_interval``
     - 71, 64
     - 71, 64
     - 71, 64

The one line and branch left uncovered is the same in both
(``start_hold`` counting down, ``adare_regs.sv`` line 191), and the new
lines are covered. ``+test=switched`` simulated 3.98 us in 0.04 s of wall
time. In it ``reg_irq`` rose 2 to 3 cycles after a ``CLOCK_CTRL`` write
that switches was acknowledged, and 30 to 33 cycles after ``FORCE_SYS``;
the clear sweep met the switch in its own cycle once, and the bit stayed
set.

After a ``sys_rst_n`` of 32 cycles with ``ch_clk`` stopped, ``IRQ_STATUS``
read 0x40 (``CH_CLK_LOST`` alone) in both cases. Read from the RTL,
``ENG_ON_CH`` falls one ``sys_clk`` edge after the mux's clear, 33 edges
after the assertion, while the register block leaves reset through its
synchronizer two edges after the release, so with a reset of the minimum
length the switch ends inside the reset and sets nothing. The case of the interface in which the bit is
set after the reset therefore needs a reset shorter than its minimum, and
the bench does not reach it. For the same reason a variant of
``on_ch_last`` reset to 0 behaves the same in every run (below).

Mutants of the new logic
------------------------

Neither the default draw (bench-02) nor ``--seed 2`` (bench-02-seed2, 29
of 30 and 19 of 20 caught, on the same commit) drew a mutant of the new
lines. The draws' only mutants in
``adare_regs.sv`` were elsewhere in the block, all caught except survivor
96 of ``--seed 2`` (``!eng_err`` stuck at 0 in ``engine_start``, an
existing line). Thirteen mutants of the new logic, of the kinds the
sign-off command draws, were therefore written one at a time into a copy
of the RTL outside the repository and run through the ten runs of the
bench with the simulator, stopping at the first failing run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``irq_set[7]`` stuck at 0, and stuck at 1
     - caught by ``+test=switched`` (no bit after a switch; bit set after
       power-on)
   * - ``on_ch_last`` stuck at 0, and stuck at 1
     - caught by ``+test=switched`` (bit set again after its clear; bit
       set after power-on)
   * - ``mux_on_ch`` inverted in the XOR, ``on_ch_last`` inverted in it
     - caught by ``+test=switched`` (bit set after power-on)
   * - ``IRQ_STATUS`` read bit 7 stuck at 0
     - caught by ``+test=switched``
   * - ``IRQ_ENABLE`` read bit 7 stuck at 0
     - caught by ``+test=switched`` (0xFF read as 0x7F)
   * - ``reg_irq`` without bit 7
     - caught by ``+test=switched``
   * - clear of bit 7 stuck at 0, and stuck at 1
     - caught by ``+test=switched`` (a write of 0x80 left the bit; a write
       of 0 cleared it)
   * - clear winning over an event in the same cycle
     - caught by ``+test=switched``, in the clear sweep
   * - ``on_ch_last`` reset to 0 (not a drawn kind, the alternative design)
     - not caught by any of the ten runs, as explained above

Other testbenches and files
---------------------------

``tb/adare_reset_x_tb.sv`` was run by the simulator on the RTL in its four
cases (``ch_clk`` running, stopped high, stopped low and not started) and
passed each, with ``ID`` read as 0xADA30002 and no control output unknown.
Its runs on the synthesized netlists were not made, since no synthesized
top or lane of release 1.3 exists in this build. ``tb/adare_latency_tb.sv``
reads neither ``ID`` nor an interrupt register, and its RTL run passed
(four cycles in all 398). ``tb/adare_switch_tb.sv`` and
``tb/adare_scan_tb.sv`` tie the register port off and were not run, and
neither was the lane testbench, whose RTL did not change.

No other file in ``tb/``, ``tests/``, ``scripts/`` or ``flow/`` expects
0xADA30001 or a 7-bit interrupt mask. ``eco/rehearsal`` and
``tests/cases/eco_no_spare.toml`` name ``u_regs.irq_enable[3]``, which
stays.

Not run here: gate simulation, synthesis, the layouts and sign-off of
release 1.3. The register block gains three flops (``irq_status[7]``,
``irq_enable[7]``, ``on_ch_last``), so scan chain 16 and the top's cell
count will differ from the figures of release 1.2.
