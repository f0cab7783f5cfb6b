Switch checks 03: violations under the mux's clear
==================================================

On ``adare_wpc_sq`` the switch check at SS failed on two hold violations,
both at start-up, on ``D`` of the ``eng_clk`` mux's ``ch_enable`` and
``ch_on``. Both flops were then held by the mux's clear, which had reached
their ``RESETN`` pins 19 ps before the ``ch_clk`` edge and 25 and 27 ps
before ``D`` changed. The check now allows such a violation as its own class,
under clear, within a short window after the clear and nowhere else.

The run is switch-checks-03: the classifier alone on ``adare_wpc_sq``'s SS
report and log of ``check-switch`` and on release 3.0's six switch reports
(``check-switch`` at 1176 ps and ``check-grade-switch`` at 941 ps, SS, TT
and FF), then ``make check-switch-clear-bad``, ``check-switch-timing-bad``
and ``check-switch-static-bad`` on release 3.0's build, from branch
clearclass at commit c4cdbd5. Nothing was simulated again.

Cause
-----

.. code-block:: text

   29858  adare_switch_tb.dut.u_clock_ctrl.u_eng_mux.ch_enable$_DFF_PP0_  DFFASRHQNx1_ASAP7_75t_L  $hold  29852  29858  16  10
   29860  adare_switch_tb.dut.u_clock_ctrl.u_eng_mux.ch_on$_DFF_PP0_      DFFASRHQNx1_ASAP7_75t_L  $hold  29852  29860  16  8
   start-up   $hold   D       forbidden         2  u_clock_ctrl.u_eng_mux, line 1475 at 29858 ps
   FAIL switch timing: 2 violations in 1 classes are not allowed at SS

The ``ch_clk`` side of the mux (``ch_request_sync``, ``ch_enable``,
``ch_on``, ``gate_armed``, ``gate_open``) is cleared through ``RESETN`` by
``clear_delay[31]``, whose ``QN`` drives all five pins. The bench's reset
starts the clear at the 32nd ``sys_clk`` rise, 29.642 ns. The 16 ps limit
is the SDF's hold on a falling ``D`` (16.4 ps, against -10.2 ps for a
rising one), so ``D`` fell in both rows. The path, from the derivative's
SS SDF with the late values that the simulation takes:

=====================================================  ==========
Event                                                  Time (ps)
=====================================================  ==========
``sys_clk`` rise at the port                           29,642.0
``clear_delay[31]`` clock pin                          29,718.0
``clear_delay[31]`` ``QN`` falls (114.3 ps)            29,832.3
``RESETN`` at ``ch_on``, ``ch_enable``,                29,832.9,
``ch_request_sync``                                    29,833.1,
                                                       29,833.1
``ch_clk`` rise at the three clock pins (report)       29,852
``ch_enable`` ``D`` falls, from ``ch_request_sync``    29,858.3
``QN`` through inverter ``_15643_`` (25.3 ps)
``ch_on`` ``D`` falls, from ``ch_enable`` ``QN``       29,859.9
through inverter ``_13191_`` (26.9 ps)
=====================================================  ==========

The SDF gives ``RESETN`` to ``QN`` as zero, so each ``QN`` rose when its
own ``RESETN`` fell, and the two ``D`` times agree with the report's to
the picosecond. When each ``D`` changed, that flop's own ``RESETN`` had
been low for 25.3 ps (``ch_enable``) and 27.0 ps (``ch_on``), and it fell
18.9 ps before the clock edge. The clear forces ``Q`` to 0 whatever was
captured, and the flops stay cleared until the clear is released after
the reset. Neither the report nor the log holds a recovery, removal or
other check on ``RESETN``, and the SDF has recovery and removal only for
its release.

Release 3.0 runs the same bench with the same seed, and the logs' select
edges agree to the picosecond. On its layout the clear reaches these pins
155 ps after the ``sys_clk`` edge at SS, against 191 ps here, and the two
``D`` pins fall at 29,827.3 and 29,825.6 ps. The same ``ch_clk`` rise
(29.831 ns at the port, the report's edge less the SDF's 21.0 ps from the
port) comes to their clock pins at 29,855.6 ps, 28 and 30 ps after ``D``,
beyond the 6 ps setup limit of a falling ``D``, so nothing was reported.

Class
-----

``SWITCH_CLEARED_ENDS`` in ``flow/checks.mk`` names ``ch_enable``,
``ch_on`` and ``gate_open``, the three flops whose ``D`` comes from
another flop under the same clear. ``ch_request_sync`` takes its ``D``
from the ``sys_clk`` side and is already a synchronizer's first stage, and
``gate_armed``'s ``D`` is tied high. A setup or hold violation on ``D`` of
these ends is classed under clear when its clock and data times lie from
0.08 to 0.4 ns after the clear's edge (29.722 to 30.042 ns) and before the
first switch. Any other violation on them is forbidden, and one on ``D``
outside the window gets its own FAIL line. The check fails if a pattern
names no flop, if a flop has no ``RESETN`` pin, if their ``RESETN`` pins
are on more than one net, or if the window does not lie between power-up
and the first switch.

The window comes from both tops' SDF at each corner:

==============  ======  ======================  ======================
Top             Corner  ``RESETN`` falls (ps)   Ends' ``D`` falls (ps)
==============  ======  ======================  ======================
adare_wpc_sq    SS      190.6 to 191.1          211.4 to 217.9
adare_wpc_sq    TT      151.7 to 152.2          165.8 to 170.6
adare_wpc_sq    FF      129.8 to 130.4          140.3 to 144.0
adare_wpc       SS      154.8 to 155.0          181.9 to 185.3
adare_wpc       TT      112.4 to 112.7          131.0 to 133.3
adare_wpc       FF      88.6 to 88.8            102.2 to 103.8
==============  ======  ======================  ======================

Times are after the ``sys_clk`` edge at the port. The earliest clock edge
that a hold violation on a falling ``D`` can have is 89.9 ps (``D`` at
102.2 ps less a 12.3 ps limit), and the latest that a setup violation can
have is 217.9 ps plus a 27.9 ps limit, 245.8 ps. The window opens 8.6 ps
before the clear's earliest arrival. Its close also holds the ``RESETN`` to
``QN`` delay that the SDF leaves at zero. The kit's SS library gives 53
to 95 ps for it at slews up to 80 ps and loads up to 2.9 fF, which puts the
latest edge at 340 ps, 60 ps before the window closes.

Results
-------

.. code-block:: text

   start-up   $hold   D       under clear       2  u_clock_ctrl.u_eng_mux, line 1475 at 29858 ps
   mux's clear: 3 cleared ends, D allowed from 29.722 to 30.042 ns
   PASS switch timing: 2238 violations at SS, every one allowed

========================  ======  ==========  ====================  ===========  ===========
Run                       Corner  Violations  On the cleared ends   Before       After
========================  ======  ==========  ====================  ===========  ===========
adare_wpc_sq, 1176 ps     SS      2,238       2 at 29.858 and       fail         pass
                                              29.860 ns
adare_wpc, 1176 ps        SS      1,110       none                  pass         pass
adare_wpc, 1176 ps        TT      119         none                  pass         pass
adare_wpc, 1176 ps        FF      113         none                  pass         pass
adare_wpc, 941 ps         SS      1,130       none                  pass         pass
adare_wpc, 941 ps         TT      440         none                  pass         pass
adare_wpc, 941 ps         FF      17          none                  pass         pass
========================  ======  ==========  ====================  ===========  ===========

Against the classifier of commit b76df77, release 3.0's six classes files
differ only by the new line that states the window, and every class and
count is unchanged.

The derivative's netlist view was not in the build that this run read. The
classifier read, in its place, a netlist written from the derivative's SS
SDF, which gives every top-level cell with its type and joins its pins as
the SDF's interconnects do, with release 3.0's lane view, taken from the
same lane layout. With the classifier of commit b76df77 that input gave
the check's own classes file of the derivative line for line. The script
that wrote it is not kept.

Bad input
---------

``make check-switch-clear-bad`` puts a hold violation on ``D`` of
``ch_enable`` 20 ns after the clear. Release 3.0's SS report has no
violation on that flop, so the case adds one at the derivative's times plus 20 ns,
with the 18 ps hold limit of release 3.0's SDF. The check refused it on
the new rule:

.. code-block:: text

   a hold violation on u_clock_ctrl.u_eng_mux.ch_enable$_DFF_PP0_ D, limit 18 ps, clock edge at 49852 ps, in build/checks/final/switch/bad/clear_timing_SS.txt
   FAIL switch timing: 1 violations on cleared ends outside the mux's clear window at SS, the first u_clock_ctrl.u_eng_mux.ch_enable$_DFF_PP0_ $hold at 49858 ps, line 1112
   refused as expected: build/checks/final/switch/bad/clear_classes_SS.txt

On the derivative's report the same generator moved line 1475 by 20 ns,
and the classifier kept line 1476 under clear and refused the moved row
with the same line. ``check-switch-bad`` runs the case, so ``make
own-checks-bad`` includes it. ``check-switch-timing-bad`` and
``check-switch-static-bad`` still refused their inputs with their own
lines. The classifier also failed, as it must, with a cleared-end pattern
that names no flop, with ``ch_request``, a flop without ``RESETN``, with
a reset synchronizer's stage added (two ``RESETN`` nets) and with a window
closing 90 ns after the clear, after the first switch.

Not checked
-----------

- The derivative's classes were not judged on its own netlist view, which
  the build read here did not hold. ``make TOP_NAME=adare_wpc_sq
  check-switch`` must confirm them.
- The derivative's TT log is incomplete (it ends at switch 36, without the
  bench's PASS line or the timing summary) and no TT or FF report was
  read, so only its SS run was classed.
- The SDF written for the switch runs holds zero for the 165 set and reset
  arcs that the timer leaves out, as its log states, so the simulation
  clears ``QN`` at once. The window allows for the library's delay, but the
  class was seen only with the zero.
- The check holds the ends to one shared ``RESETN`` net but does not trace
  that net to ``clear_delay[31]``. The SDF shows it as that flop's ``QN`` on
  ``adare_wpc_sq`` and as a buffer of it (``rebuffer5405``) on
  ``adare_wpc``.
- The simulator handles the negative recovery limit (-19.7 ps at SS) with
  delayed copies of the pins, and how far it moved ``RESETN`` inside these
  flops was not read. Moved by the whole 19.7 ps, the clear would act
  within a picosecond after the clock edge and still force ``Q`` to 0.
- The make targets ran with ``-o`` on the views, the SS and TT flat timing
  files, the SS SDF and the select and force register list, whose sources
  the checkout had made newer than the copied build. The plain-gate
  simulation of ``check-switch-bad`` and the simulations themselves were
  not run again.

Changes
-------

======================================  ===================================================
File                                    Change
======================================  ===================================================
``scripts/switch_timing.py``            the under-clear class, its window and its checks
``flow/checks.mk``                      ``SWITCH_CLEARED_ENDS``, ``SWITCH_CLEAR_WINDOW_NS``,
                                        ``check-switch-clear-bad``
``tests/cases/switch_clear_window.py``  the bad input
======================================  ===================================================
