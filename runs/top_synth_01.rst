Top synthesis 01
================

The first synthesis of the top, from the committed RTL and constraints as
CI checks them out after commit 1c2d6de (``make synth-top``). The lane is a
black box and the ten SRAMs come from their Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 9,909
   * - flops
     - 2,278, of which 11 with an asynchronous clear
   * - clock gates
     - 66 inferred, 2 instantiated
   * - SRAM macros
     - 8 fakeregfile_128x64, 2 fakeram_256x64 (3,577.4 um2)
   * - standard-cell area
     - 1,405.8 um2

The synthesis estimate of the layout meets the compute period with nothing
to spare. The timing report of the netlist itself shows -610 ps on
``u_results.write_sum[39]`` into the results macros' ``wd_in[63:40]``: the
sign extension of a sum drives 50 pins through one inverter, and its
buffers are left to layout.

The 11 flops with an asynchronous clear are the reset synchronizers and the
clock mux's ``ch_clk`` side. The kit has no scan flop with a clear, so they
stay off the chains or get a test mux at the top's scan step.

A later run on an uncommitted working copy of the clock mux stopped at the
log check: a register without reset (``clear_count``) reached a clock or
asynchronous control, so simulation could see edges that the netlist
lacks. The clock mux as committed in bd52d4d synthesizes without that
warning.
