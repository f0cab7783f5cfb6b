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
