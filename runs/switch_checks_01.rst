Switch checks 01: timing-check violations of the switch runs
=============================================================

The switch simulation runs the routed top with its eight lanes through 50
switches of the glitch-free ``eng_clk`` mux, with the delays of each corner's
SDF and the cell models' timing checks reporting only. Up to release-1.0 the
check judged the shortest ``eng_clk`` phase alone and left 3,455 timing-check
violations at SS unjudged (*Own checks 03*). This run classes every one of
them, at SS, TT and FF, and the check now fails on any that is not allowed.

The run is switch-checks-01: ``make check-switch`` and ``make
check-switch-timing-bad`` on the release-1.0 layouts (top-route-02 and
lane-route-02, built from commit dff4d34), from branch wip-switch at commit
8572824 with the changes listed at the end. The netlists, parasitics, SDF and
flat timing were rewritten from those layouts by the same rules, and every
figure of the bench is unchanged: 3,455, 102 and 89 violations and a shortest
phase of 464, 462 and 458 ps. All three corners pass.

Classes
-------

``scripts/switch_timing.py`` reads a corner's report and the bench's log, and
fails on a missing file, on any report line it cannot read, and when the
log's count of violations or instances differs from the report's rows. Each
violation is classed by its time window, its check, the pin it checks and
its instance group.

==========  ==================================================================
Window      Time of the violation
==========  ==================================================================
start-up    before the first select edge that the log prints (115.273 ns)
switch      from a select edge to 10 ns after it
elsewhere   the rest of the run
==========  ==================================================================

A switch stops the old source within 3 of its cycles and starts the new one
within 3 of its own, which takes under 7.5 ns with the handshake's
``sys_clk`` edges, so 10 ns covers every switch.

The report names no pin, so the pin is taken from the SDF: every check of the
instance whose limit, rounded to the picosecond as the report gives it,
equals the reported limit. Two pins are then struck off. ``SI`` is a timed
path within one clock tree, and the flat timing of the same corner meets
setup and hold on every pin in all three modes (worst hold 27.2, 15.2 and
7.9 ps at SS, TT and FF, at ``/SI`` pins). ``SE`` moves only at time zero and
at the bench's ``scan_en`` step. A pin left ambiguous stays in the class name
(``D|SE``).

=============  ===============================================================
Verdict        Rule
=============  ===============================================================
synchronizer   setup or hold at the first stage of a designed synchronizer
power-up       a clock edge before 1.412 ns, the end of the bench's first
               ``sys_clk`` period
scan_en step   a candidate ``SE`` pin within 1 ns of the bench's ``scan_en``
               step at 89.396 ns
deselected     after that step, ``D`` of a scan flop, or ``ENA`` of a clock
               gate, whose scan enable the netlist drives from the
               ``scan_en`` port through buffers
clock pulse    any width or period check, never allowed
forbidden      any other
=============  ===============================================================

The first stages are listed once, in ``SWITCH_SYNC_STAGES`` of
``flow/checks.mk``, by instance: the mux's ``ch_request_sync`` and
``u_on_sync``, the ``eng_clk`` copies of ``STATUS.ENG_ON_CH`` and of the
channel reset, the three reset synchronizers, the activity detector, the
register block's channel reset, busy and event synchronizers, and the
bridge's acknowledge and request synchronizers. The plan describes each of
them but names no instance. A pattern that matches no instance fails the
check. The bench prints neither its first clock edge nor its ``scan_en``
step, so both come from its schedule (1 ps plus 95 ``sys_clk`` periods for
the step), and the script fails if they do not fall before the first switch.

Results
-------

============  =========  =========  =========
Verdict       SS         TT         FF
============  =========  =========  =========
power-up      3,043      9          0
scan_en step  350        5          0
synchronizer  32         1          2
deselected    30         87         87
clock pulse   0          0          0
forbidden     0          0          0
total         3,455      102        89
============  =========  =========  =========

==========  =====================  =====================  =====================
Window      SS                     TT                     FF
==========  =====================  =====================  =====================
start-up    power-up 3,043,        power-up 9,            none
            step 350,              step 5
            deselected 16,
            synchronizer 4
switch      deselected 13,         deselected 21,         deselected 14,
            synchronizer 11        synchronizer 1         synchronizer 1
elsewhere   deselected 1,          deselected 66          deselected 73,
            synchronizer 17                               synchronizer 1
==========  =====================  =====================  =====================

Away from start-up, every violation is either at a synchronizer's first
stage or deselected:

=========  ======================================  ======  ====  ====
Check      Group                                   SS      TT    FF
=========  ======================================  ======  ====  ====
setup, D   ``u_ch_target.u_req_sync.stage``        9       0     0
hold, D    ``u_ch_target.u_req_sync.stage``        1       0     1
setup, D   ``u_regs.u_busy_sync.stage``            11      0     0
hold, D    ``u_regs.u_busy_sync.stage``            2       0     0
setup, D   ``u_regs.u_event_sync.stage``           2       0     0
setup, D   ``u_clock_ctrl.u_eng_mux.ch_request``   2       0     0
           ``_sync``
setup, D   ``u_clock_ctrl.u_eng_mux.u_on_sync``    1       1     0
hold, D    ``u_clock_ctrl.u_eng_mux.u_on_sync``    0       0     1
setup, D   ``u_capture`` stage registers           1       75    86
hold, D    ``u_capture`` stage registers           1       1     1
setup, D   ``u_eng_target.bus_*``                  1       8     0
hold, D    ``u_eng_target.bus_*``                  0       3     0
setup, D   ``u_ch_target.bus_*``                   3       0     0
setup, D   ``u_regs.reg_rdata``                    8       0     0
=========  ======================================  ======  ====  ====

Diagnosis
---------

Power-up. The simulator starts every net unknown. The bench's ``scan_en``
takes its initial 0 at time zero, and at SS that value reaches the ``SE``
pins through the ``scan_en`` tree at 600 to 830 ps, just as the first clock
edges arrive. Of the 3,043, 3,031 are ``SE`` pins and 2,971 are in lanes 0
and 3. The other 12 are data that settle from the unknown start. No flop had
been clocked before these edges, both resets are held for at least 50
``sys_clk`` cycles after them, and no violation falls between 1.412 ns and
the ``scan_en`` step at any corner.

Step. The bench raises ``scan_en`` at 89.396 ns without regard to the clocks,
and the 350 violations on ``SE`` pins of flops and clock gates fall 554 to
848 ps after it at SS, as the tree brings the step to them. ``scan_en`` is held at 0 in
operation and changes only in scan test on ``scan_clk``, so these come from
the bench's stimulus, not from the design.

Synchronizers. Of the 35, 34 are ``D`` checks of designed first stages on
asynchronous data, as intended, and one is the ``scan_en`` step at an event
synchronizer. The mux's own first stages
(``ch_request_sync``, ``u_on_sync.stage``) fall inside switch windows, as
their handshake does.

Deselected. The bench holds ``scan_en`` at 1 after the step, so every scan
flop takes ``SI`` and shifts. Each chain carries alternating values, since
the SDFH stages invert, and the flops on one side of each crossing toggle
every cycle. The model checks ``D`` whatever ``SE`` is (the kit's model and
the SDF both hold an unconditional check on ``D``), so the flops across the
crossing report ``D`` violations on data that they do not take. The
violations repeat at the 4.71 ns beat of the two clocks, for example at
320.65, 325.36 and 330.07 ns at TT. Their sources and constraints, from the
layout tool's flat session on the same views:

.. code-block:: text

   TT compute  u_capture.stage_sample[13]/D  from u_capture.in_sample[13] (ch_clk), max_delay 941, slack 790.1, no hold check
   TT capture  u_eng_target.bus_addr[10]/D   from u_regs.u_eng_requester.addr[10] (sys_clk), max_delay, slack 704.9
   SS compute  u_ch_target.bus_addr[2]/D     from u_regs.u_ch_requester.addr[2], max_delay 941, slack 728.9
   FF compute  u_capture.end_kind[1]/D       from u_capture.in_valid, max_delay 941, slack 495.8
   SS compute  u_capture.window_left[5]/SI   hold from u_capture.window_left[2], slack 69.2 (MET)
   FF compute  u_capture.end_kind[1]/SI      hold from u_capture.valid_previous, slack 22.8 (MET)

The capture stage registers fail only while ``eng_clk`` runs from
``sys_clk``, and the ``u_eng_target`` registers only while it runs from
``ch_clk``, each when its path is a crossing. Six hold rows outside the
synchronizers share their limit between ``D`` and ``SI``. Three of them were
traced, and their ``SI`` hold slack is 22.8 to 71.8 ps at their corner.

No class shows a fault of the design or the layout. One of them has a real
counterpart in operation, though: in compute mode the capture stage registers
(``stage_sample``, ``stage_phase``, ``stage_valid``, ``position_next``,
``window_left``, ``end_kind``) sample the ``ch_clk`` input flops without a
synchronizer whenever ``adc_*`` toggles, and they can go metastable. The
design allows this because the capture is idle in compute mode (``ARM`` is
refused), and the constraints give these paths a 941 ps bound with no hold
check and list them for sign-off's crossing check. This run cannot judge
them, since their ``D`` is deselected here. The bridge's held data
(``u_ch_target.bus_*``, ``u_eng_target.bus_*``, ``u_regs.reg_rdata``) change
only because shifting breaks the handshake, and in operation the handshake
holds them while they are sampled. None of the 15,138 infeasible
negative-limit pairs that the simulator reports while it annotates was
needed to explain a class.

Bad input
---------

``make check-switch-timing-bad`` adds to the SS report and log one high pulse
of 35 ps at the clock pin of ``u_lane0.res_data_q[13]``, 5 ps short of its
width limit, 2 ns after the eleventh select edge. The check refused it with
that class alone:

.. code-block:: text

   switch     $width  CLK     clock pulse       1  u_lane0, line 3457 at 381729 ps
   FAIL switch timing: 1 violations in 1 classes are not allowed at SS
   refused as expected: build/checks/final/switch/bad/classes_SS.txt

``check-switch-bad`` runs it ahead of the plain-gate mux, so ``make
own-checks-bad`` includes it. The script also failed, as it must, on a
report with an extra line it cannot read, on a missing report and on a
report that lists fewer rows than the log counts. The plain-gate case of
``check-switch-bad`` was not rerun.

==========================  ============================  =========================
Figure                      Own checks 03                 switch-checks-01
==========================  ============================  =========================
violations at SS, TT, FF    3,455, not judged             3,455, 102, 89, all
                                                          classed
violations not allowed      not judged                    0, 0, 0
pulse-width violations      not judged                    0, 0, 0
shortest ``eng_clk`` phase  464, 462, 458 ps              464, 462, 458 ps
==========================  ============================  =========================

Not checked
-----------

- The bench holds ``scan_en`` at 1 from 89.4 ns, so after start-up no scan
  flop takes ``D``. The run shows no functional crossing, neither a fault
  nor its absence, and even the synchronizers' first stages shift. A
  switch run with the flops in functional mode would need a change of the
  bench.
- The pin comes from the rounded limit. Where ``D`` and ``SE`` share a
  limit during the step, the step is taken as the cause. Striking ``SI``
  off rests on the flat timing of the corner passing and on every chain
  staying within one tree.
- The power-up bound and the ``scan_en`` step come from the bench's source,
  not from its log. A change of the bench's start must be followed in
  ``flow/checks.mk``.
- No reset, ``FORCE_SYS`` or stopped ``ch_clk`` happens during the
  switches, so the asynchronous clears of the mux and the reset
  synchronizers saw no recovery or removal check, and none was reported.
- One seed was run. At TT the script reads the flat timing's figures,
  which the flat-timing check holds to no limit.

Changes
-------

=====================================  ==========================================================
File                                   Change
=====================================  ==========================================================
``scripts/switch_timing.py``           classes and verdict of a corner's report
``flow/checks.mk``                     the first stages, the bench's start and the classes in
                                       ``check-switch``, ``check-switch-timing-bad``
``tools/checks.mk``                    the simulator's report columns and summary line
``tests/cases/switch_clock_pulse.py``  the bad input
=====================================  ==========================================================
