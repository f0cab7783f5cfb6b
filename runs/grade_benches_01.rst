Grade benches 01: ch_clk at 941 and 930 ps
===========================================

The faster speed grade lets ``ch_clk`` run at any period from 941 ps
(1.0625 GHz), equal to the period of ``sys_clk``, where release 2.0 was
built and verified for 1176 ps. The two clocks are asynchronous, so
``ch_clk`` can also be the faster one by its tolerance. These runs repeat
the project's switch and latency checks and the top testbench at 941 ps and
930 ps, and add directed checks of every unit whose behaviour depends on
``ch_clk`` being slower than ``sys_clk``. Neither the RTL nor the layout
changed.

The runs are grade-benches-01-switch, -latency, -bench, -netlist and
-crossings, made on release 2.0's build of commit b77ee88 from branch
grade at commit 628d429. Later commits change the benches in a comment
alone. The netlists, parasitics and SDF of the final
layouts were written again by the rules of ``flow/checks.mk``. The
netlists, the SDF of each corner and the flat timing results are byte for
byte those of the release, and the parasitics differ only in their date
line.

.. code-block:: text

   make THREADS=3 check-grade-switch
   make THREADS=3 check-grade-latency
   make THREADS=3 check-grade-bench
   make THREADS=3 check-grade-bench-netlist
   make THREADS=3 check-grade-crossings

Every bench takes the period as ``+ch_period_ps``. ``make grade-checks``
runs all five and fails, on the switch classes and the event pairs at
930 ps, and ``make grade-checks-bad`` runs their bad inputs.

=============================  ==========================================  ===============================
Target                         Bench and runs                              Result
=============================  ==========================================  ===============================
``check-grade-switch``         ``adare_grade_switch_tb``, 50 switches on   phases met at every corner,
                               the final netlists with SDF, SS, TT, FF,    timing classes fail at 930 ps
                               941 and 930 ps
``check-grade-latency``        ``adare_grade_latency_tb``, RTL and final   four cycles, passed
                               netlist, 941 and 930 ps
``check-grade-bench``          locked ``adare_wpc_tb`` with the period     120 of 120 runs passed
                               companion, ten tests, four seeds, 1176,
                               941 and 930 ps, RTL
``check-grade-bench-netlist``  the same, workload on the final netlists,   2 of 2 runs passed
                               941 and 930 ps
``check-grade-crossings``      ``adare_grade_crossings_tb``, RTL, four     passed at 1176 and 941 ps,
                               seeds, 1176, 941 and 930 ps                 event pairs lost at 930 ps
=============================  ==========================================  ===============================

Switches
--------

``tb/adare_grade_switch_tb.sv`` repeats ``adare_switch_tb`` and takes its
phase record, monitors and binds. At 941 ps the lane period reads the same
from either source, so each switch is also judged by the mux's two gated
clocks, whose nets come from the netlist: from 10 to 20 ns after the select
edge the selected gate must pass all but one cycle and the other gate
nothing. At equal periods every select edge would meet ``ch_clk`` at the
same phase, so one ``ch_clk`` low phase is stretched by up to a period
before each switch. The select edges then fell in all 12 parts of the
``ch_clk`` period at every corner and period. Every switch reached the
selected source.

Shortest ``eng_clk`` phase in the lanes, in ps, against the limit of
450 ps (the 1176 ps row is release-2.0's ``check-switch``):

=======  ========  =======  =======  ========  ========  ========
Corner   ch_clk    pin      pin      leaf      leaf      shortest
                   high     low      high      low
=======  ========  =======  =======  ========  ========  ========
SS       1176 ps   468.0    470.0    463.0     467.0     463.0
SS       941 ps    466.0    470.0    461.0     467.0     461.0
SS       930 ps    461.0    466.0    456.0     463.0     456.0
TT       1176 ps   474.0    466.0    472.0     463.0     463.0
TT       941 ps    473.0    466.0    471.0     463.0     463.0
TT       930 ps    468.0    461.0    466.0     458.0     458.0
FF       1176 ps   478.0    462.0    476.0     459.0     459.0
FF       941 ps    476.0    462.0    474.0     459.0     459.0
FF       930 ps    471.0    458.0    469.0     455.0     455.0
=======  ========  =======  =======  ========  ========  ========

At 930 ps the port gives 465 ps phases, and the trees take up to 10 ps
off them, which leaves 5 ps at FF. Those figures hold for a ``ch_clk`` with
a duty cycle of exactly 50% at the pin.

The timing-check classes of ``check-switch`` passed at 941 ps at every
corner (4,015, 1,635 and 91 violations at SS, TT and FF, all allowed) and
failed at 930 ps at every corner:

=======  ==========  ===========  ===========  ============  ===========
Corner   Total       Clock pulse  Forbidden    Switch        Elsewhere
                     (start-up)   (start-up)   window        
=======  ==========  ===========  ===========  ============  ===========
SS       4,876       442          3            deselected    deselected
                                               63, sync 11   62, sync 18
TT       2,218       473          2            deselected    deselected
                                               21, sync 2    34, sync 10
FF       216         159          2            deselected    deselected
                                               15, sync 5    17, sync 7
=======  ==========  ===========  ===========  ============  ===========

Every violation that is not allowed lies in the start-up window, before the
first switch. In the switch and elsewhere windows every one is at a
synchronizer's first stage or on a deselected ``D``, as at 1176 ps.

Clock pulses. All are ``$width`` checks from 19.2 to 26.6 ns, on the clock
pins of the ``eng_clk`` tree, while ``sys_rst_n`` is still low. The
simulator starts every flop unknown, and the mux's ``ch_clk`` side and its
clear chain stay unknown until the clear, 32 ``sys_clk`` cycles into the
reset. A probe of the SS run at 930 ps showed both gate enables unknown and
``eng_clk`` alternating between 0 and unknown, with 0 for about 110 ps at
a time:

.. code-block:: text

   probe   18.918 sys 0 ch 0 | sys_ena x ch_ena x ch_pass x clear_n x | sys_g 0 ch_g 0 eng 0
   probe   19.031 sys 0 ch 1 | sys_ena x ch_ena x ch_pass x clear_n x | sys_g 0 ch_g x eng x

The cell models time a width between such transitions. At 1176 and 941 ps
no such width fell below its limit, and at 930 ps the two clocks' edges
drift through each other in those 30 ns. The plan leaves ``eng_clk`` undefined before the first
clear, with every ``eng_clk`` flop held in reset, so this is the bench's
unknown start and not a fault of the design at the new period.

Forbidden. ``u_capture.toggle_previous`` took 2 or 3 setup or hold
violations at each corner, between 75 and 81 ns, after both resets and
before the bench's ``scan_en`` step:

.. code-block:: text

   SS  80800  u_capture.toggle_previous  $setup  limit 17  short by 15
   TT  76951  u_capture.toggle_previous  $hold   limit 2   short by 2

In compute mode this ``eng_clk`` flop samples the capture input stage's
toggle, a ``ch_clk`` flop, without a synchronizer. The capture is idle
there, ``ARM`` is refused until the mux is on ``ch_clk``, and the
constraints bound the path at 941 ps with no hold check. At 1176 ps the
clocks meet at five phases that move by 1 ps every 4.7 ns, and at 941 ps at
one, and none fell in the flop's window before the step. At 930 ps the
phases drift through it by 11 ps a cycle. The classes allow
this crossing only on a deselected ``D``, so the check fails. No class or
limit of the check was changed.

Latency
-------

``tb/adare_grade_latency_tb.sv`` repeats ``adare_latency_tb`` with the
period from the plusarg. On the RTL and on the final netlist, at 941 and at
930 ps, only a lag of 3 edges matched, in every one of 398 cycles. The
write symbols leave four ``ch_clk`` cycles after the formatter launched the
bits, as at 1176 ps.

Top bench
---------

``tb/adare_grade_clock.sv`` is bound into the locked ``adare_wpc_tb``. It
sets the bench's ``ch_period`` from the plusarg at time 0 and again
whenever the bench sets it back to 1.176 ns, so the bench's quarter-rate
step keeps its own 4.704 ns. It counts every ``ch_clk`` cycle by length and
fails the run if a cycle of 1176 ps appears at another period, or none of
the requested one. Each run is built and judged as sign-off builds and
judges a bench run, and must also carry the companion's PASS line.

All 120 runs passed: the ten tests at 1176, 941 and 930 ps, each with the
bench's own seed from the test's name (as sign-off runs it) and with seeds
1, 2 and 3. The slowest accepted channel access took 13 ``sys_clk`` cycles
at 1176 ps and 12 at both new periods. No bench assumption failed at the
faster periods, and no wait of the bench proved to be counted for the
slower clock.

On the final netlists the workload passed at 941 and at 930 ps, with the
bench's seed from the test's name as the SRAM clock check runs it
(grade-benches-01-netlist). It simulated 61.0 and 60.9 us and checked 64,535
and 65,225 write-symbol cycles, and every ``ch_clk`` cycle had the requested
period.

Directed crossings
------------------

``tb/adare_grade_crossings_tb.sv`` runs on the RTL with four seeds at each
period. Before most cases it stretches one ``ch_clk`` low phase by up to a
period, so that equal periods still meet at every phase.

========================================  ==============  ==============  =================
Case                                      1176 ps         941 ps          930 ps
========================================  ==============  ==============  =================
activity, 20,000 cycles in 10 phases      never absent,   never absent,   never absent,
                                          idle count 2    idle count 1    idle count 2
activity, stops of 8 and 40 cycles        8 kept, 40      8 kept, 40      8 kept, 40
                                          lost            lost            lost
single ``OVERFLOW`` events, 50 a run      all seen        all seen        all seen
``OVERFLOW`` in consecutive cycles,       all seen        all seen        22 of 2,400
600 pairs a run                                                           lost
select write after ``CLEAR`` or ``ARM``   8 of 8          8 of 8          8 of 8 refused
                                          refused         refused
``CH_IN_RESET`` after 16-cycle channel    2.0, 4.4        2.0, 3.9        2.0, 3.9
reset (cycles after fall, rise)
24 switches and 8 ``sys_rst_n`` on        470 ps, none    470 ps, none    465 ps, none
``ch_clk``: shortest phase, clears on a
running side
``ch_clk`` side stopped after             3.4 cycles      2.7 cycles      2.6 cycles
``sys_rst_n``, at most (of 32)
========================================  ==============  ==============  =================

Event pairs
~~~~~~~~~~~

Each event of the ``eng_clk`` domain toggles a bit of ``u_events``, which
``u_regs`` samples on ``sys_clk`` through ``u_event_sync`` and compares with
its last value. Two events of one kind in consecutive ``eng_clk`` cycles
toggle the bit there and back, and the status bit is set only if a
``sys_clk`` edge falls within the one ``eng_clk`` cycle between. With
``eng_clk`` on a ``ch_clk`` slower than ``sys_clk`` one always does. At
930 ps the pair is lost whenever its first toggle lies within 11 ps after a
``sys_clk`` edge, and the runs lost 6, 4, 7 and 5 pairs, each with its first
toggle 1 to 10 ps after a rising ``sys_clk`` edge:

.. code-block:: text

   events: 2 OVERFLOW events from 21714.996 ns left IRQ_STATUS at 00000080, first toggle 9 ps after a sys_clk rise
   events: 6 of 600 pairs lost, first toggle 1 to 9 ps after a sys_clk rise
   FAIL event pairs: 6 of 600 lost at 37273.010 ns

At 941 ps no pair was lost in the RTL, where exactly one ``sys_clk`` edge
falls in each ``eng_clk`` cycle. In silicon the first stage also needs its
setup and hold window inside that cycle, so at equal periods a pair whose
edges fall within that window of both ``sys_clk`` edges can be lost too.

The cases force the event input of ``u_events`` for one or two cycles.
Only ``OVERFLOW`` can come in consecutive cycles, since it is registered
from every cycle's additions. A capture ends with one ``CAPTURE_DONE``,
``SHORT_WINDOW`` or ``CAPTURE_ABORT``, and passes end at least 64 cycles
apart. The fault is in the design, not in the bench. A capture whose
additions overflow in exactly two consecutive cycles, and not in the next,
can leave ``OVERFLOW`` clear at the new grade.

Units that depend on the clock ratio
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Unit
     - Dependence on the ratio
     - Covered by
   * - activity detector (the toggle in ``u_clock_ctrl``,
       ``u_regs.u_activity_sync``, the idle count of 15)
     - A change of the toggle is missed only when two ``ch_clk`` edges
       fall between ``sys_clk`` edges. Sixteen misses in a row need a
       ``ch_clk`` period below about 486 ps.
     - crossings bench (activity), top bench (regs, clocks, resets)
   * - event toggles (``u_events``, ``u_regs.u_event_sync``)
     - Two events of one kind in consecutive ``eng_clk`` cycles are seen
       only while ``eng_clk`` is slower than ``sys_clk``.
     - crossings bench (event pairs, which fail at 930 ps), top bench
       (every test)
   * - busy synchronizers (``u_regs.u_busy_sync`` and the start hold)
     - Levels. An accepted start counts as busy until the synchronized
       flag arrives, and a faster ``eng_clk`` only brings it sooner.
     - crossings bench (busy), top bench (capture, compute, clocks)
   * - reset-state synchronizers (``u_regs.u_ch_reset_sync``,
       ``u_clock_ctrl.u_eng_ch_reset_sync``, ``u_ch_reset_sync``)
     - Levels. The 16-cycle minimum of ``ch_rst_n`` counts 6 ``sys_clk``
       cycles of the bridge in ``ch_clk`` cycles, 7 at 1176 ps and 9 at
       930 ps (8.1 rounded up), which leaves 1 cycle of the plan's 3 of
       margin.
     - crossings bench (channel reset), top bench (resets)
   * - register bridge (requesters and targets of both domains)
     - Four-phase with held data, so free of the ratio. An access takes
       fewer ``sys_clk`` cycles at a faster ``ch_clk``.
     - top bench (every test), every access of the crossings bench
   * - mux handshake and clear delay (``u_eng_mux``)
     - The 32-cycle clear must outlast the handshake, which a faster
       ``ch_clk`` shortens.
     - switch runs, crossings bench (mux), top bench (clocks, switched)
   * - capture input toggle (``u_capture.toggle_previous``)
     - In capture mode ``eng_clk`` is ``ch_clk``. In compute mode it is an
       unsynchronized sample that the idle capture ignores.
     - switch runs (the forbidden class at 930 ps)
   * - ``sys_rst_n`` minimum (*Adare-WPC plan*, Minimum lengths)
     - Counts a ``ch_clk`` cycle as 1.25 ``sys_clk`` cycles, which a faster
       ``ch_clk`` shortens.
     - top bench (resets), crossings bench (mux)
   * - register access time (*Adare-WPC interface*, Register port)
     - Within 16 cycles of the slower clock, which is ``sys_clk`` at the
       new grade.
     - top bench (the access limits of every test)
   * - the top bench's quarter-rate step
     - The bench's own 4.704 ns, which the companion keeps.
     - top bench (capture)

The capture's engine access, the lanes, the broadcast and the results run
on ``eng_clk`` alone, and the write path on ``ch_clk`` alone.

Bad inputs
----------

``make THREADS=3 grade-checks-bad`` at commit d7e255d refused every bad
input with its expected line (4 passed, 0 failed).

=============================  =====================================================  ========================================
Target                         Bad input                                              Refused with
=============================  =====================================================  ========================================
``check-grade-switch-bad``     ``tests/cases/mux_plain_gate.py`` at SS and 930 ps,    ``FAIL switch: shortest phase 99.0 ps
                               and ``tests/cases/mux_ch_gate_off.py`` (the            against 450 ps``, and ``FAIL switch:
                               ``ch_clk`` gate's enable tied to 0) at SS and 941 ps,  after 5 of 10 switches the mux's gates
                               10 switches each                                       did not pass the selected clock alone``
``check-grade-latency-bad``    the late write path at 941 ps                          ``FAIL latency: write symbols from edge
                                                                                      n+4``
``check-grade-bench-bad``      an activity detector that samples ``ch_clk`` itself    ``MISMATCH``: ``CH_CLK_LOST`` set and
                               (``tests/cases/grade_variants.py activity_level``),    channel reads refused at reset
                               and a bench copy whose ``ch_clk`` generator keeps a    ``FAIL grade clock: ch_clk did not run
                               fixed 588 ps half period                               at 941 ps alone``
``check-grade-crossings-bad``  a mux whose clear follows 2 ``sys_clk`` cycles after   ``FAIL mux: a clear met the ch_clk side
                               the request (``grade_variants.py clear_delay``)        enabled``
=============================  =====================================================  ========================================

The activity detector that samples ``ch_clk`` passed ``+test=regs``,
``write_path``, ``clocks`` and ``resets`` at 1176 ps and failed ``regs`` at
941 ps, so only the rerun at the new period catches it. With the gate's
enable tied to 0, the lanes' last period before their clock stopped still
read 941 ps after every switch to ``ch_clk``, within the locked bench's
20 ps of both new periods, so only the gates' check refused it. The mux
whose clear comes after 2 cycles also showed a short ``eng_clk`` phase.

Not checked
-----------

- Static timing at the new period. Every ``ch_clk`` path and the capture
  mode's ``eng_clk`` are still constrained at 1176 ps, and the flat timing
  was not run at 941 ps.
- ``check-grade-switch`` fails at 930 ps on the two start-up classes above.
  Whether to allow them is the check's decision, and this run left its
  classes as they were.
- One seed of the switch runs at each corner and period. As in
  ``check-switch``, ``scan_en`` is high after start-up, so no functional
  crossing is judged there.
- The event pairs were forced at the input of ``u_events``. A capture that
  overflows in exactly two consecutive cycles was not built.
- The sampling window of the synchronizers' first stages is not modelled in
  the RTL runs, so the figures at 941 ps show no margin, only a pass.
- The directed crossings ran on the RTL alone, and the top bench on the
  final netlists ran the workload alone.
- ``ch_clk`` was taken with a 50% duty cycle and without jitter.
