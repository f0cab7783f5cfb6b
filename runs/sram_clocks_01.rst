SRAM clocks 01: clock edges against accesses on every SRAM pin
==============================================================

Each SRAM port's clock passes a clock gate that the port's own access
enables (commit 0cbd1f2), so a macro should see a clock edge in exactly the
``eng_clk`` cycles in which that port is accessed. The bench cannot tell a
gate that stays enabled, because the macro models ignore an edge without
their enable and only the power changes. The SRAM clock check measures it
on the workload that sign-off's power run takes.

The runs are sram-clocks-01-rtl, sram-clocks-01-final, sram-clocks-01-synth
and sram-clocks-01-bad at commit 4511a26, on two threads:

.. code-block:: text

   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks
   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks-synth
   make THREADS=2 CHECK_THREADS=2 check-sram-clocks-bad

The final netlists come from layouts of both levels that were built at the
same commit with ``make THREADS=2 TOP_THREADS=2 route-top`` (5 min 49 s, the
lane's flow included). These layouts were not signed off and their timing
was not read. The synthesized netlists are those of ``make synth-lane`` and
``make synth-top``.

Method
------

The top bench runs ``+test=workload`` with its own seed (-1771894152, drawn
from the test's name) and ``sys_clk`` at 0.941 ns, as sign-off's bench and
power runs take it. It is built in two states, as sign-off builds it.
``scripts/sram_clock_monitor.sv`` is bound to both macro modules, with one
monitor for each clock pin.

====================  =========  ==========
Macro                 Clock pin  Access
====================  =========  ==========
fakeregfile_128x64    ``rclk``   ``ren_in``
fakeregfile_128x64    ``wclk``   ``wen_in``
fakeram_256x64        ``clk``    ``ce_in``
====================  =========  ==========

The monitor takes ``eng_clk`` at the output of its mux
(``u_clock_ctrl.u_eng_mux.u_combine``), a kept cell that has the same name in
the RTL and in both netlists. A cycle opens at each rising edge of
``eng_clk``, where the port's enable is sampled, and every rising edge of the
clock pin up to the next one is counted in it. Cycle 0 is the time before
the first ``eng_clk`` edge and has no access. The monitor writes runs of
alike cycles to the log, and the cycle count at the end of the simulation.

``scripts/check_sram_clocks.py`` reads that log. It fails unless the bench
ended with ``BENCH PASS``, all 18 pins have a record that covers every cycle
once and ends with its count, and every pin had an access. An access
accounts for one edge in its cycle. Any other edge is an edge without
access, and an access in a cycle without an edge is an access without edge.
Both must be 0 on every pin. The duty is the share of ``eng_clk`` cycles with
an edge on the pin.

Results
-------

All three runs passed. The RTL gave these figures (sram-clocks-01-rtl):

==========================  ======  =======  ========  =======  ========  ========  =======
Instance                    Pin     Cycles   Accesses  Edges    Edges     Accesses  Duty
                                                                without   without
                                                                access    edge
==========================  ======  =======  ========  =======  ========  ========  =======
``u_capture.u_acc_ram0``    rclk     64,833     6,597    6,597         0         0   10.18%
``u_capture.u_acc_ram0``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram1``    rclk     64,833     6,598    6,598         0         0   10.18%
``u_capture.u_acc_ram1``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram2``    rclk     64,833     6,600    6,600         0         0   10.18%
``u_capture.u_acc_ram2``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram3``    rclk     64,833     6,596    6,596         0         0   10.17%
``u_capture.u_acc_ram3``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram4``    rclk     64,833     6,614    6,614         0         0   10.20%
``u_capture.u_acc_ram4``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram5``    rclk     64,833     6,598    6,598         0         0   10.18%
``u_capture.u_acc_ram5``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram6``    rclk     64,833     6,597    6,597         0         0   10.18%
``u_capture.u_acc_ram6``    wclk     64,833       704      704         0         0    1.09%
``u_capture.u_acc_ram7``    rclk     64,833     6,598    6,598         0         0   10.18%
``u_capture.u_acc_ram7``    wclk     64,833       704      704         0         0    1.09%
``u_results.u_res_ram0``    clk      64,833    13,344   13,344         0         0   20.58%
``u_results.u_res_ram1``    clk      64,833    13,312   13,312         0         0   20.53%
==========================  ======  =======  ========  =======  ========  ========  =======

The final netlists (sram-clocks-01-final) and the synthesized netlists
(sram-clocks-01-synth) gave the same figures as each other. Against the RTL
they count 64,832 cycles, and their first ``eng_clk`` cycle holds an access
with its edge on all eight write ports, on the read port of ``u_acc_ram7``
and on ``u_res_ram1``, which adds one to those counts (705 writes, 6,599
and 13,313). Both netlists start from zeros in this run, and the RTL has
no access in its first cycle.

*Adare-WPC plan*, section "Power grid", has every SRAM clock pin toggle in
every ``eng_clk`` cycle. With the gates, the read clocks of the accumulator
macros run in about 10% of the cycles, their write clocks in 1.1% and the
results macros' clocks in about 21%. Sign-off's power run was not repeated.

Bad case
--------

``tests/cases/sram_gate_always_on.py`` writes a copy of the RTL in which
``u_capture.u_acc_ram3`` is a copy of its wrapper whose ``u_read_gate`` has
its enable tied to ``1'b1``, and the other seven wrappers keep theirs. The
bench passed that copy (``BENCH PASS``), and the check refused it
(sram-clocks-01-bad):

.. code-block:: text

   FAIL sram clocks: u_capture.u_acc_ram3.u_macro/rclk: 58237 edges without access, the first in cycle 1
   refused as expected: build/checks/sram_clocks/bad/check.log

Its table row reads 64,833 cycles, 6,596 accesses, 64,833 edges and a duty
of 100.00%, and every other pin's figures are those of the RTL.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Of which
   * - RTL (``check-sram-clocks-rtl``)
     - 6.6 s
     - build and run
   * - bad case (``check-sram-clocks-bad``)
     - 6.0 s
     - build and run
   * - RTL and final netlists (``check-sram-clocks``)
     - 7 min 16 s
     - views 22 s, RTL 6 s, netlist build 42 s, netlist run 6 min 23 s
   * - synthesized netlists (``check-sram-clocks-synth``)
     - 3 min 58 s
     - build 15 s, run 3 min 41 s

On the release layouts
----------------------

``make own-checks`` ran the check on release 2.0's routed netlists
(release-2.0, the clean build of commit b77ee88). The RTL gave the table
above, and the final netlists gave 64,832 cycles, 705 accesses on each
write port, 6,596 to 6,614 on the read ports and 13,313 and 13,344 on the
results macros, each with its edge and no edge without an access.

Not checked
-----------

* Only the workload runs. ``eng_clk`` stays on ``sys_clk`` there, so the
  gates were not seen with ``eng_clk`` on ``ch_clk``, across mux switches or
  in scan shift, where ``scan_en`` enables every gate.
* The runs have no delays and two states. Glitches, pulse widths and unknown
  values on the gated clocks are not seen, and only rising edges are
  counted.
* The final netlists are those of layouts built here and not signed off.
* The netlists' access in their first cycle was not traced to its cause.
