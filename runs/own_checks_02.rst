Own checks 02: the top with port buffers and the chain ends on the accumulator side
====================================================================================

The same scripts as *Own checks 01* (commit 5263f03) on the same lane and
on the top of run top-route-01 (commit a5cb927), with a buffer of its
own at every switching port, the end registers of the ``eng_clk`` chains on
the accumulator side, and more hold in hand after routed repair. The top's
final DEF, written at 20:57, has the digest ``5d315c38fe657340`` and the
lane's ``421330ce620918bb``. The top was rebuilt twice while the scripts
were running on it, so only the last complete ``make own-checks``, whose
DEF digest was the same before and after it, is recorded. Its clock figures
include TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
     - Limit
   * - flat setup, worst at SS
     - -72.5 ps (compute)
     - -64.7 ps (compute)
     - 0
   * - flat hold, worst at FF
     - +0.6 ps
     - +5.0 ps
     - 0
   * - ``eng_clk`` skew at SS
     - 94.8 ps
     - 110.7 ps
     - 100 ps
   * - ``eng_clk`` insertion at SS (capture)
     - 585.1 ps
     - 576.1 ps
     - 595 ps
   * - ``sys_clk`` insertion at SS
     - 354.3 ps
     - 337.3 ps
     - 350 ps
   * - ``ch_clk`` insertion at SS
     - 368.3 ps
     - 351.7 ps
     - 350 ps
   * - capture input flops against the banks, SS, TT, FF
     - 220.8, 150.3, 109.9 ps
     - 213.9, 140.7, 100.5 ps
     - 80 ps
   * - shortest ``eng_clk`` phase, SS, TT, FF
     - 465, 459, 456 ps
     - 465, 458, 454 ps
     - 450 ps
   * - top utilization
     - 0.572
     - 0.576
     - 0.50 to 0.57
   * - SLVT share
     - 0.00%
     - 0.00% of 109,680 cells
     - 28%

Scan shift, the reset simulation in all eight runs and the NRZ latency
passed as in run 01.

The worst setup path at SS now starts at ``scan_in[18]`` and ends on the
``SI`` of ``u_eng_target.bus_wdata[10]``, at the top, for the same reason
as before: the port budget counts from the mean ``eng_clk`` arrival over
the lanes' registers too. The top's own sign-off of the same layout
(top-signoff-01-run3) found +16.7 ps of setup with the lanes as timing
views. The ``eng_clk`` skew has grown past its limit:
lane 4's latest flop (``g_regressor[2]...pattern_state[1]``) lands 110.7 ps
after the earliest sink at SS, and 94.8 ps at TT. ``ch_clk`` misses its
insertion limit by 1.7 ps at SS with the constraints' 5% derate, and would
meet it without it. The capture side still lands 514 to 546 ps after the
``ch_clk`` port in capture mode at SS, against 332 to 337 ps for the input
flops.

At SS the simulator's timing checks reported 1,575 violations, 1,340 of them
before the first switch: the resets and the bench raising ``scan_en``,
whose port now has a buffer of its own. The other 235 are of the same kinds
as in run 01.

``make own-checks-bad`` on the same layouts refused all eight bad inputs of
run 01, each with its expected line.
