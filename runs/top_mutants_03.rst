Top mutants 03: the proof of default 28
=======================================

Survivor 28 of the sign-off command's default draw, which *Top mutants 02*
left as a weakness whose proof was not run, was proved unobservable at the
engine side in 129 s by an inductive proof in Yosys and ABC. The equivalence
checker alone did not settle it: on the capture unit it found a difference
that no input of the chip can cause, and with the engine side added it gave
no answer. The mutant was taken from the mutated netlist of the release-1.0
sign-off run (commit dff4d34).


The mutant
----------

Mutant 28 of the sign-off command's default draw is listed in its
``mutants.csv`` as

.. code-block:: text

   28,all,survived,,"rtl/adare_capture.sv:468: u_capture.g_bank[0].u_acc_bank.eng_rst_n stuck at 1 in 'if (!eng_rst_n) begin', in the logic of u_capture.access_pending"

In the mutated netlist of the release build (``mutants/mutated.v``), select bit
28 is ORed into the reset term of the ``access_pending`` register alone:

.. code-block:: text

   assign _06087_ = _02615_ | _06224_[28];
   assign _05712_ = _06087_ & _05700_;
   _02474_ <= _05712_;

The other four registers of that block (``cap_ack``, ``cap_err``, ``cap_rdata``,
``access_fetch``) keep their reset, and bank 0 appears in the name only because
the flattened ``eng_rst_n`` net is named after one of its users. With the
mutant on, the flag takes its running value while ``eng_rst_n`` is low. Both
proofs below write this as a change of line 472 alone:

.. code-block:: text

   access_pending <= (access_pending & ~firmware_go) | (access_start & select_accumulators & ~accumulator_refused);

The match with the netlist was checked by reading the cone of ``_05700_``
(``firmware_go`` clears the flag, and an accepted accumulator access sets it).
It was not proved.

Why the capture unit alone is too small
---------------------------------------

Run on the capture unit's ports (``default-28``), the equivalence checker finds
a difference in 125 s, and the Yosys miter below finds the same one when its
reset and bus are left free. The sequence at the unit's ports is:

1. ``bus_req`` is high with an accumulator read (``bus_addr[11]`` 1, ``bus_we`` 0)
   at the last engine edge with ``eng_rst_n`` low.
2. The mutant takes that read in reset and sets ``access_pending``. The
   original clears it.
3. After the release, the mutant fetches and answers the old read, while the
   original answers the request now on the bus (a refused accumulator write in
   the trace) one cycle earlier, so ``cap_ack`` differs.

No input of the chip gives this sequence. ``eng_rst_n`` comes from
``u_eng_reset_sync``, which is cleared at once and released through two flops,
so it is low for at least two engine edges each time. The engine bridge's
``bus_req`` and the broadcast's ``bc_read`` are cleared at the first of them. At
the second, the mutant's flag clears itself through ``firmware_go``, with one
read of macro 0 at address 0, because ``bus_addr`` was cleared at the first
edge. Every user of a macro's read data (the write stage, the broadcast fetch
and the register read) takes it in the cycle after a read of its own, so that
word is never used.

Proof at the engine side
------------------------

The equivalence checker was then given the unit with the engine's reset
synchronizer and bus bridge around it (``scripts/capture_engine.sv``, entry
``default-28-engine``). It gave no answer. It found no relation between the
registers of the two designs before the search had used its share of the
budget, after 1,544 s.

``scripts/capture_mutant_proof.sh`` therefore builds a miter of the original
and the mutated unit in Yosys and proves it with ABC. The original unit's
outputs drive a single copy of the engine side, and every output and macro
write of both units is compared at every engine edge, so the first
difference would show. The inputs are modelled as follows.

.. list-table::
   :header-rows: 1

   * - Input
     - Model
   * - ``eng_rst_n``
     - low at the first two edges, then any sequence that is never low for one edge alone
   * - engine bus
     - ``adare_bridge_target`` with free requests, and the other targets' answers free while the address is outside the capture unit
   * - ``bc_read``, ``bc_word``
     - registers cleared by ``eng_rst_n``, as in ``adare_broadcast``, and free otherwise
   * - ``bc_phase``, ``run_busy``, ``eng_on_ch``, ``ch_in_reset``
     - free in every cycle
   * - ``in_valid``, ``in_toggle``, ``in_reset``, ``in_sample``, ``in_phase``
     - free in every engine cycle (the channel-side flops are cut)
   * - accumulator macros
     - a read returns a free word, the same word to both units when both read one address in one cycle

The reset model is checked against ``adare_reset_sync`` itself, with its clock
and asynchronous reset free. Every register starts at zero, as in the
sign-off command's own proofs. A helper invariant is proved with the outputs.
It states that ``access_pending`` differs only after the first edge of a reset,
and that outside reset both units read the same macro words. Register
correspondence over two cycles then merges all but 180 of the 2,663 latches,
and the property checker closes the rest:

.. code-block:: text

   No output asserted in 16 frames. Resource limit reached (conf limit 0). Time =   107.84 sec
   model                         : i/o = 1164/    8(c=3)  lat =  180  and =   1256  lev = 27
   Invariant F[3] : 29 clauses with 0 flops (out of 181) (cex = 0, ave = 12.04)
   Property proved.  Time =     0.02 sec

Three controls fail as they should. A mutant that sets the flag in reset
(``default-28-control``) fails in frame 1. Mutant 28 with ``eng_rst_n`` and the
bus free at the unit's ports (``default-28-ports``) fails in frame 2, as the
checker's run on the unit did. A synchronizer that releases after one edge
(``sync-control``) fails the reset check at step 3. Two bounded runs by hand,
not kept in the script, showed that the proof's inputs reach the case in
question. The two flags differ at step 6, and after they have differed an
accumulator read is answered with a nonzero word at step 12.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Scope
     - Time
     - Result
   * - ``tools/mutant_equiv.sh default-28``
     - capture unit, eight macros from their model
     - 125 s
     - not equivalent (``cap_ack``, reset sequence above)
   * - ``tools/mutant_equiv.sh default-28-engine``
     - unit, reset synchronizer and bridge
     - 1,559 s
     - no answer
   * - ``scripts/capture_mutant_proof.sh default-28``
     - engine side, macros as free words
     - 129 s
     - proved
   * - ``scripts/capture_mutant_proof.sh default-28-control``
     - as above
     - 6 s
     - fails, as it should
   * - ``scripts/capture_mutant_proof.sh default-28-ports``
     - unit's ports
     - 6 s
     - fails, as it should
   * - ``scripts/capture_mutant_proof.sh sync-control``
     - reset synchronizer
     - 5 s
     - fails, as it should

The survivor table of *Top mutants 02* changes as follows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Before
     - After
   * - default
     - 28, bank 0's reset of ``u_capture.access_pending`` stuck inactive
     - weakness, not proved
     - proved unobservable by ``scripts/capture_mutant_proof.sh default-28``

The caught counts do not change, since the sign-off command counts only its
own proofs. The default draw stays at 29 of 30 and 18 of 20. The item on the
equivalence run for default 28 under *Not run or not checked* can go.

Commands
--------

.. code-block:: text

   THREADS=4 EQUIV_BUDGET_S=900 tools/mutant_equiv.sh default-28 /var/cache/adare/mutant/equiv/default-28
   THREADS=2 EQUIV_BUDGET_S=2400 tools/mutant_equiv.sh default-28-engine /var/cache/adare/mutant/equiv/default-28-engine
   PROOF_BUDGET_S=1800 scripts/capture_mutant_proof.sh default-28 /var/cache/adare/mutant/final/default-28
   (and default-28-control, default-28-ports and sync-control, each in its own folder)

Only exit code 0 of either script is a proof. The proof script's budget
applies to the property checker, and its bounded search stops after 240 s.

Not proved or not checked
-------------------------

* That the broadcast unit, the results unit and the unmapped answer
  acknowledge only their own addresses. This was taken from the RTL, and the
  proof depends on it, because an answer in the middle of a capture access
  would let the bridge change the address.
* The unit's behaviour between engine edges, and the engine clock mux. The
  proof is stated at ``eng_clk`` edges, whatever drives them, and the channel
  side only through its flops' outputs.
* Start states other than all zeros. A reset applied later, at any time, is
  covered.
* Gate-level netlists, and scan shift, where ``access_pending`` is a chain
  flop like any other.
