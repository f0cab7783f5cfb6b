Top testbench, coverage and gate simulation
===========================================

The top testbench (``tb/adare_wpc_tb.sv`` with the reference model in
``tb/adare_model.sv``) was run by the sign-off command's design, bench,
coverage, mutants and gate simulation checks on the RTL of commit afcc576 and
later. The lane's own testbench ran the same checks for the lane.

Its first complete run found one design miss. A channel reset in the middle
of a capture window cleared the input valid flop at once, while the reset's
synchronized status reached the engine two edges later, so the capture ended
with ``SHORT_WINDOW`` instead of ``CAPTURE_ABORT``::

    MISMATCH test=resets step="ch_rst_n in mid-capture": IRQ_STATUS 0x4, CAPTURE_ABORT expected

A flag registered with the input flops now marks that cycle (afcc576). An
earlier run had refused the first engine read after ``FORCE_SYS``, which the
interface says must wait for the switch; the mux's ``uses_ch`` now falls as
soon as a clear is requested (298c658).

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
   * - bench, eight runs (regs, write_path, capture, compute, workload,
       resets, clocks, collide)
     - top
     - 13 of 13 items, about 1 s of wall time a run, ``pass_cycles`` 71,
       ``pass_interval`` 64 (commit c28ec5d)
   * - coverage
     - top
     - 3 of 3 items (commit afcc576)
   * - mutants
     - top
     - 2 of 2 items, survivors in *Top mutants, first runs*
   * - gatesim, synthesized and final netlists, three random starts and all
       ones
     - top
     - 16 of 16 items
   * - gatesim
     - lane
     - 16 of 16 items
   * - bench, coverage, mutants
     - lane
     - pass, within the lane's whole sign-off (*Lane routing 02*)

Not run here: the mutants with other draws than the default, beyond the two
in *Top mutants, first runs*.
