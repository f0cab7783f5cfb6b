Top mutants 02: survivors of the review draws
=============================================

The sign-off command's mutant check was run on the top in three draws (the
default, ``--seed 2`` and ``--seed 3``) with the RTL of today's clock-control
change, in which ``scan_clk`` joins ``eng_clk`` at the combining gate of the
glitch-free mux. The draws kept the survivors of *Top mutants, first runs*,
except that the test mux mutants now sit at the mux's test stage. With the
testbench as it was, the ``--seed 3`` draw missed the all-modules bar::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Each survivor was read against *Adare-WPC interface* and *Adare-WPC plan*.
Three change behaviour that the specification fixes, and the testbench now
has a test for each. One was proved to change no output. The other eight
are listed below as weaknesses, with the reason in each case.

Testbench changes
-----------------

A new run, ``+test=scan``, holds ``test_mode`` at 1 with ``scan_en`` at 0,
as in a scan capture cycle. ``sys_clk`` and ``ch_clk`` are stopped high, so
that a clock tree that still passed one of them would not toggle, and every
domain runs from ``scan_clk`` as *Adare-WPC plan*, Scan, requires. Both
resets are applied on ``scan_clk``. The register port is then driven on
``scan_clk``, with local, channel and engine accesses, ``STATUS`` (the
``ch_clk`` tree on ``scan_clk`` keeps ``CH_CLK_ACTIVE`` set), a refused
``ARM`` and a two-pass run with its ``RUN_DONE`` interrupt. The run then
leaves scan test as *Adare-WPC plan*, Mode changes, describes (both resets
for their minimum lengths with the clocks running) and checks the write
path, a capture and a run against the model. The port monitor and the
access tasks now step on the clock of the register port's tree, which is
``scan_clk`` while ``test_mode`` is 1, and ``test_mode`` and ``scan_en``
reach the design through the module-level copy like the other inputs.

``+test=capture`` has a new step after its 1,024-period capture. With
``ch_clk`` at a quarter of the outer zone's rate (4.704 ns), a one-period
capture adds -1 to positions that hold -32,768 in its last cycle only, so
that the capture's only overflow is in its last additions. ``CAPTURE_DONE``
means that the last window has been accumulated (*Adare-WPC interface*,
Local registers), so when ``reg_irq`` rises for it, a read of
``IRQ_STATUS`` must show ``OVERFLOW`` as well. At the slow clock an engine
cycle is longer than the read, so a ``CAPTURE_DONE`` raised one engine cycle
early is seen. The accesses of this step are given 100 more ``sys_clk``
cycles, since 16 cycles of the slower clock are 80 ``sys_clk`` cycles.

The bench now has nine runs. Each run's simulation, from the sign-off
command's bench check, in wall time:

========================  =============  ===========
Run                       Simulated      Wall time
========================  =============  ===========
``test=regs``             3.9 us         0.02 s
``test=write_path``       8.5 us         0.05 s
``test=capture``          118.6 us       0.88 s
``test=compute``          73.5 us        0.46 s
``test=workload``         61.5 us        0.53 s
``test=resets``           82.2 us        0.50 s
``test=clocks``           78.0 us        0.45 s
``test=collide``          83.3 us        0.52 s
``test=scan``             13.5 us        0.05 s
total                     523.0 us       3.46 s
========================  =============  ===========

The bench check took 43 s with the build of the bench.

Equivalence runs
----------------

``tools/mutant_equiv.sh DRAW-NUMBER OUTDIR`` writes the mutant into a copy
of the RTL, changing only the mutated line, and compares the original (as
the reference) against the mutant (as Yosys's gate cells) from a reset,
with registers free to differ and only the outputs of the named module
compared. Where the mutant sits in one instance of a shared module, both
copies get the same renamed module for that instance, and where the mutant
reaches a macro's pins, that macro runs from its model in both. A control
run (``seed3-22-control``) changes the same counter in a way that does show,
and the checker finds the difference. Only a pass counts as a proof.

Passes and runs were as follows:

* ``seed3-22`` (``adare_broadcast``, single clock, reset for one cycle):
  equivalent, from a reset, with every register that no reset sets at a
  fixed start value. The count of a 16-pass run goes 16, 31, 14 instead of
  16, 15, 14, and only its value 1 is ever used.
* ``seed3-22-control``: not equivalent, as it should be.
* ``default-104`` (``adare_capture`` with the mutated macro's model):
  not equivalent. The counterexample changes the engine bus address in the
  middle of an access, which the bridge's target never does, so the module
  is too small a scope for this mutant.
* ``default-101``, ``seed2-96``, ``default-104-top`` and ``seed3-110``
  (whole top, lanes boxed except a mutated one, three clocks, ``test_mode``
  and ``scan_en`` held at 0, reset for 40 cycles, registers that no reset
  sets chosen after the reset): no answer. The checker found no relation
  between the registers, the first two after about 20 minutes and the last
  two when their 40-minute budget ran out. These stay weaknesses.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change seen at the ports
     - Outcome
   * - default
     - 28, bank 0's reset of ``u_capture.access_pending`` stuck inactive
     - none expected: the ``eng_clk`` reset synchronizer gives at least two
       reset edges, and the flag clears itself in the first, so that only
       a macro read during reset remains
     - weakness, not proved. The proof needs all eight accumulator macros
       as models in the whole top, and ``default-104-top``, with one, gave
       no answer, so it was not run
   * - default
     - 101, lane 0's accumulator enable stuck at 1
     - none: the top broadcasts every pass as 64 unbroken words, so the
       extra additions fall between passes and are cleared by the next
       pass's first word
     - weakness: ``default-101`` gave no answer. The lane's own bench,
       which sends passes with gaps, is where it shows (*Top mutants, first
       runs*)
   * - default
     - 104, bank 6's macro read enable stuck at 1
     - none expected: every user of the read data takes it in the cycle
       after a read that the original also makes
     - weakness: ``default-104`` was too small a scope, and
       ``default-104-top`` gave no answer
   * - seed 2
     - 5, the ``ch_clk`` reset synchronizer's first stage never reset
     - the channel domain leaves reset one ``ch_clk`` edge earlier
     - weakness: the interface leaves the release edge of the asynchronous
       ``ch_rst_n`` open, and the write-path model accepts any of eight
       release edges, so no check from the specification can fail it
   * - seed 2
     - 12, ``scan_clk`` stuck at 0 at the mux's test stage
     - ``eng_clk`` stands still in scan test
     - caught by ``test=scan`` (engine access not acknowledged)
   * - seed 2
     - 96, ``!eng_err`` stuck at 0 in ``u_regs.engine_start``
     - none expected: the engine side raises its busy status at least one
       engine cycle before its acknowledge, through synchronizers of the
       same depth, so the start hold never outlasts the synchronized busy
     - weakness: ``seed2-96`` gave no answer
   * - seed 3
     - 13, ``test_mode`` stuck at 0 at the ``ch_clk`` root test mux's test
       gate
     - the ``ch_clk`` tree stands still in scan test
     - caught by ``test=scan`` (``STATUS`` shows the channel in reset)
   * - seed 3
     - 14, the reset of the ``ch_clk`` activity toggle stuck inactive
     - after a channel reset, ``CH_CLK_ACTIVE`` may return a cycle or two
       earlier
     - weakness: the detector is held at absent during the reset either
       way, and the interface gives no lower bound on when ``ch_clk``
       counts as present again
   * - seed 3
     - 15, the ``sys_clk`` reset synchronizer's first stage stuck at 1
     - the ``sys_clk`` domain leaves reset one edge earlier
     - weakness: as 5, the release edge of ``sys_rst_n`` is not specified,
       and a request held across the release is still taken
   * - seed 3
     - 22, bit 4 of the pass count stuck at 0 in its decrement
     - none
     - proved unobservable by ``seed3-22``
   * - seed 3
     - 28, ``CAPTURE_DONE`` taken one drain cycle early
     - ``CAPTURE_DONE`` one engine cycle before the ``OVERFLOW`` of the
       last additions
     - caught by ``test=capture`` (``IRQ_STATUS`` 00000001 as ``reg_irq``
       rose)
   * - seed 3
     - 110, the engine target's address register loading in every cycle
     - none expected: the requester changes the address only when the
       target is idle, and only the results macros' idle address pins
       follow it
     - weakness: ``seed3-110`` gave no answer

Caught counts
-------------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - default
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 28 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 3``
     - 25 of 30 (fails)
     - 27 of 30
     - 19 of 20
     - 19 of 20

The proof of 22 does not change the counts, since the sign-off command
counts only its own proofs.

Commands
--------

::

    signoff run signoff/adare_wpc.toml --only coverage,mutants -j 4 --out /var/cache/adare/mutants/before_default
    signoff run signoff/adare_wpc.toml --only coverage,mutants -j 4 --seed 2 --out /var/cache/adare/mutants/before_seed2
    signoff run signoff/adare_wpc.toml --only coverage,mutants -j 4 --seed 3 --out /var/cache/adare/mutants/before_seed3
    (the same three with after_* folders, with the new testbench)
    signoff run signoff/adare_wpc.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/adare/mutants/bench_top
    signoff run signoff/adare_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out /var/cache/adare/mutants/bench_lane
    THREADS=4 tools/mutant_equiv.sh seed3-22 /var/cache/adare/mutants/equiv/seed3-22
    (and seed3-22-control, default-104, default-104-top, default-101, seed2-96, seed3-110)

The last two sign-off runs are the checks of ``make bench-top`` and
``make bench-lane`` in folders of their own, so that the shared sign-off
folders were left alone. Each passed lock, design, bench, coverage and
mutants (the lane's bench and RTL are unchanged).

Not run or not checked
----------------------

* Gate-level simulation of the new run. The top's final netlist predates
  today's clock-control change and is being rebuilt, so the sign-off
  command's gatesim check was not run. The scan run keeps ``scan_en`` at 0
  and reads no ``scan_out``, so it should pass on netlists with the chains
  stitched, but that has not been seen.
* The equivalence run for default 28, for the reason in the table.
* Mutants of the lane's own draws, which this record does not cover.
* The run table under *Adare-WPC plan*, Verification, does not list
  ``+test=scan`` or the capture run's new step yet.
