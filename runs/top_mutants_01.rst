Top mutants, first runs
=======================

The sign-off command's mutant check was run on the top with the testbench of
commit afcc576 (``signoff run signoff/adare_wpc.toml --only coverage,mutants
-j 4``). Coverage passed 3 of 3 items and mutants 2 of 2, with five survivors
in the default draw.

Two of them had a better test written for them, and the default draw now
catches both. Three change nothing that the specification makes observable.
The same holds for most survivors of two further draws (``--seed 2`` and
``--seed 3``), which were also run to find weak checks.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Outcome
   * - default
     - 9, ``u_broadcast.run_first`` inverted
     - caught since 7790bb1: ``PASS_INTERVAL`` must read 0 or 64 in a run's
       first pass and after a one-pass run
   * - default
     - 94, ``u_broadcast.run_start`` stuck at 0 for ``phase_count``
     - caught since e3cbd32: ``PASS_CTRL`` reads back the fields of the last
       accepted START
   * - default
     - 28, bank 0's reset of ``access_pending`` stuck inactive
     - survives: the engine's reset synchronizer holds its reset for two
       edges, so the flag clears itself before any access can be answered
   * - default
     - 101, lane 0's accumulator enable stuck at 1
     - survives at the top: the top always broadcasts a pass as 64 unbroken
       words, so the enable is high throughout. The lane testbench sends passes
       with gaps, and the lane's own mutant check passes
   * - default
     - 104, bank 6's read enable stuck at 1
     - survives: it adds macro reads whose data nothing uses, so only power
       changes
   * - seed 2
     - 2, 21, 105
     - caught since c972e3c, f625db6 and ed03fec
   * - seed 2
     - 5, 15, 96
     - survive: a reset released one cycle earlier than needed, a test mux
       changed only in scan mode, and a start hold made redundant by the
       synchronizer depth
   * - seed 3
     - 111
     - caught since c28ec5d
   * - seed 3
     - 13, 14, 15, 22, 28, 110
     - survive: an activity toggle whose reset the synchronized status
       covers, a test mux changed only in scan mode, an earlier reset
       release, an equivalent count, an event one engine cycle earlier than
       any access can resolve, and an address register whose source changes
       only while idle

With ``--seed 3`` the all-modules bar is missed, 25 of 30 caught against the
26 it needs. The default draw, which sign-off and CI use, passes. The scan-mode
survivors are left to the project's scan shift simulation of the final
netlists.
