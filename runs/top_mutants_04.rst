Top mutants 04: survivors of the default draw on the current RTL
================================================================

The sign-off command's mutant check on the top's current RTL left three
survivors in its default draw. Each was read against *Adare-WPC interface*
to find a difference at the ports that a test could show. None of the three
changes anything there under legal stimulus, so no bench was added for
them. Mutant 29 was proved unobservable again, and 103 and 110 were run in
a mirror of the top bench, which found no difference at the ports.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why the ports do not show it
     - Evidence
   * - 29 (all)
     - ``rtl/adare_capture.sv:470``, the reset of ``u_capture.access_pending``
       stuck inactive (bank 0's name is that of the flattened ``eng_rst_n``
       net). The other registers of the block keep their reset.
     - ``eng_rst_n`` is low for at least two engine edges each time. The
       bridge's ``bus_req`` and the broadcast's ``bc_read`` are cleared at
       the first, and the flag clears itself through ``firmware_go`` at
       the second, while ``access_fetch`` is still held in reset. Only one
       read of an accumulator macro remains, and no output uses its word.
     - proved unobservable at the engine side, as default 28 was in *Top
       mutants 03*
   * - 103 (control)
     - ``rtl/adare_acc_bank.sv:45``, bank 6's ``external_read`` stuck at 1
       in the macro's read enable only. The read address is unchanged.
     - Macro 6 reads in every engine cycle. Every user of its read data
       (the write stage, the broadcast fetch and the register read) takes
       the word in the cycle after a read that the original also makes, at
       the same address, so the extra reads are never used. A read of the
       word being written returns an undefined word, which is overwritten
       before any use in the same way.
     - mirror runs: macro 6's read data differed at up to 97 % of engine
       edges, the ports never
   * - 110 (control)
     - ``rtl/adare_regressor.sv:137``, the accumulator enable of lane 6's
       regressor 2 stuck at 1 (the lane's four regressors share one
       ``sum_enable`` register, named after regressor 0)
     - The sum reaches the ports only through the hold register, which is
       loaded once a pass, one cycle after the addition of the last word,
       and takes the value before the extra addition. The broadcast sends
       the 64 words of a pass one a cycle without a gap (*Adare-WPC
       interface*, Compute), so extra additions fall only between passes,
       and the first word of the next pass clears the sum. A reset that
       cuts a pass clears the lane's last-word stages, so that pass loads
       no hold register.
     - mirror runs: the accumulator differed at up to 87 % of engine
       edges, the ports never

*Top mutants 02* gives the same reasons for the survivors of the same kind in
the release 1.x draw (default 101 and 104).

Proof of 29
-----------

``scripts/capture_mutant_proof.sh`` found the mutated line by its number,
472, which RTL edits since *Top mutants 03* have moved to 474, and it no
longer matched. The script now finds the reset of ``access_pending`` by its
text at the reset arm's depth. On an RTL copy in which that line was
changed, it stops with the message that the line is found 0 times. In the
mutated netlist of this draw, select bit 29 is ORed into the reset term of
one register, which the check names as ``access_pending``, in the same form
as default 28.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``default-28`` on the current RTL
     - proved, exit code 0 (bounded search: no output asserted in 15
       frames in 240 s, then 180 of 2,663 latches left and ``Property
       proved``)
   * - ``default-28-control``
     - fails in frame 1, as it should (exit code 1)

The reset synchronizer's check passed in both runs.

Mirror runs
-----------

For 103 and 110, a scratch copy of the RTL outside the repository had every
module renamed and the mutant written in, in the form that the mutated
netlist gives it (macro 6's read enable tied to 1, or regressor 2's
``sum_enable`` ORed with 1 in lane 6 only). A copy of the top bench
instantiated the original and the mutant side by side on the same inputs,
compared all eight outputs at both edges of the ``sys_clk`` and ``ch_clk``
roots, and counted the engine edges at which the mutated signal differed.
Both simulations started from zeros (Verilator's ``--x-initial 0``). A
control mutant, the hold load of the same regressor in every cycle, shows
that the comparison finds a difference at the ports when there is one.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine edges
     - 103, read data differs
     - 110, sum differs
     - Control, port differences
   * - ``test=regs``
     - 4,032
     - 0
     - 0
     - 0
   * - ``test=write_path``
     - 9,037
     - 0
     - 0
     - 0
   * - ``test=capture``
     - 100,533
     - 47,602
     - 871
     - 0
   * - ``test=compute``
     - 77,029
     - 73,748
     - 68,097
     - 663
   * - ``test=workload``
     - 64,803
     - 56,532
     - 9,061
     - 599
   * - ``test=resets``
     - 84,789
     - 74,505
     - 46,601
     - 441
   * - ``test=clocks``
     - 76,164
     - 70,707
     - 63,315
     - 593
   * - ``test=collide``
     - 87,402
     - 84,929
     - 75,889
     - 786
   * - ``test=scan``
     - 7,806
     - 4,833
     - 2,028
     - 25
   * - ``test=switched``
     - 3,528
     - 0
     - 0
     - 0

Every run of 103 and 110 had 0 port differences, and every run passed its
own checks. The same mirror of 29 had no difference at all, since no run
of the top bench holds an accumulator read across a reset, so only the
proof covers it.

Sign-off run
------------

The run passed lock, design, bench (15 of 15), coverage (3 of 3) and
mutants (2 of 2). The draw catches 29 of 30 over all modules and 18 of 20
in control logic, with four mutants proved equivalent, and the same three
survivors remain:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 618 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 29 (all): rtl/adare_capture.sv:470: ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 103 (control): rtl/adare_acc_bank.sv:45: ...
           note: survivor 110 (control): rtl/adare_regressor.sv:137: ...

The counts do not change, since the sign-off command counts only its own
proofs.

Commands
--------

.. code-block:: text

   PROOF_BUDGET_S=900 scripts/capture_mutant_proof.sh default-28 OUTDIR
   PROOF_BUDGET_S=300 scripts/capture_mutant_proof.sh default-28-control OUTDIR
   signoff run -j 4 signoff/adare_wpc.toml --only lock,design,bench,coverage,mutants --out /var/cache/adare/mutants_sig

Not run or not checked
----------------------

* No proof of 103 or 110. The mirror runs cover only what the top bench's
  stimulus reaches, and the checker gave no answer for mutants of both
  kinds in *Top mutants 02*.
* The mirror of the status reset and forced switch benches, and of 29 in
  any bench other than the top bench.
* The ``adare_wpc_sq`` top's own draw, and gate-level netlists.
