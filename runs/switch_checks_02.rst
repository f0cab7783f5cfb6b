Switch checks 02: the static crossing bounded to sys_clk
========================================================

The switch timing check's class "static crossing" allows a setup or hold
violation on ``D`` of ``u_capture.toggle_previous`` and
``u_capture.valid_previous``, the capture's first samples of its input
flops. It was added for the 38 violations that the grade switch run showed
at TT with ``ch_clk`` at 941 ps (*Speed grade 01*, Switch simulation at
941 ps), and it allowed them at any time. Its reason holds only while
``eng_clk`` runs from ``sys_clk``. The capture can then not be armed, since
arming waits for the synchronized status that the mux is on ``ch_clk``, so
what these flops sample is never used, and sign-off lists the crossing as
static in compute mode alone. On ``ch_clk`` the same path is a timed
synchronous path, and a violation there is a fault.

The class now allows such a violation only inside a window in which
``eng_clk`` runs from ``sys_clk``, taken from the run's own log. The run is
switch-checks-02: the classifier alone on release 3.0's switch reports and
logs (``check-switch`` at 1176 ps and ``check-grade-switch`` at 941 ps, SS,
TT and FF, in the release's build), then ``make check-switch-static-bad``
and ``make check-switch-timing-bad``, from branch switch at commit 1cc04dd.
Nothing was simulated again.

Windows
-------

A window opens 10 ns after the mux's clear, or 10 ns after a select edge to
``sys_clk``, and closes at the next select edge to ``ch_clk``. The select
edges are the switch times that the bench prints. The last window runs to
the end of the run.

===========================  ==============================================
Edge                         Value
===========================  ==============================================
mux's clear                  29.642 ns, the 32nd ``sys_clk`` rise with
                             ``sys_rst_n`` low
settling time                10 ns
first window                 39.642 to 114.332 ns (941 ps run), to
                             115.273 ns (1176 ps run)
windows in each run          26
===========================  ==============================================

After a select edge to ``sys_clk`` the mux's request falls at the next
``sys_clk`` rise, the ``ch_clk`` gate passes its last pulse two ``ch_clk``
rises later, and the ``sys_clk`` gate opens after ``ch_on`` has fallen and
crossed two synchronizer stages. That takes at most 7.3 ns at 1176 ps and
7.5 ns at 941 ps, where the grade bench stretches one low phase by up to a
period. The 10 ns also covers the trees' insertion, and the grade bench
counts no ``ch_clk`` gate pulse from 10 to 20 ns after each such edge. The
window closes at the select edge to ``ch_clk``, because the ``sys_clk``
gate passes no pulse after it. The pulse at that edge reaches the flops a
little later, so a violation that it clocks fails.

The select edges count as the source only if the log also shows the bench
passing all its switches (its ``PASS switch`` line for that number of
switches, and no ``FAIL switch`` line) and the switches alternate from
``ch_clk``. Otherwise the check fails, whether or not a violation falls on
these flops.

Results
-------

Every class is unchanged. The classes files gained only the line that
states the windows:

.. code-block:: text

   eng_clk from sys_clk: 26 windows, the first from 39.642 to 114.332 ns, settling 10 ns
   PASS switch timing: 1130 violations at SS, every one allowed
   PASS switch timing: 440 violations at TT, every one allowed
   PASS switch timing: 17 violations at FF, every one allowed
   eng_clk from sys_clk: 26 windows, the first from 39.642 to 115.273 ns, settling 10 ns
   PASS switch timing: 1110 violations at SS, every one allowed
   PASS switch timing: 119 violations at TT, every one allowed
   PASS switch timing: 113 violations at FF, every one allowed

=======  ======  ==========  =================  ===========  ===========
Run      Corner  Violations  On the two flops   Before       After
=======  ======  ==========  =================  ===========  ===========
941 ps   SS      1,130       6 deselected       pass         pass
941 ps   TT      440         38 static, 8       pass         pass
                             deselected
941 ps   FF      17          11 deselected      pass         pass
1176 ps  SS      1,110       none               pass         pass
1176 ps  TT      119         none               pass         pass
1176 ps  FF      113         none               pass         pass
=======  ======  ==========  =================  ===========  ===========

The 38 static crossings at TT fall between 55.285 and 89.161 ns, inside
the first window. Both benches hold ``scan_en`` at 1 from 89.396 ns, so
after that step a violation on ``D`` of these flops is already classed as
deselected, and the window decides only the span before the step.

Bad input
---------

``make check-switch-static-bad`` takes the 941 ps run's TT report and moves
its first setup violation on ``u_capture.toggle_previous`` by 71,269 ps, to
a clock edge at 126.565 ns, midway between the select edges to ``ch_clk``
(114.332 ns) and back (138.798 ns). A set scan enable would class that
``D`` as deselected, so the case also ties the flop's scan enable low in a
copy of the top's netlist. The check refused it on the new rule:

.. code-block:: text

   elsewhere  $setup  D       forbidden         1  u_capture, line 347 at 126554 ps
   FAIL switch timing: 1 violations on static-crossing ends outside the sys_clk windows at TT, the first u_capture.toggle_previous$_SDFF_PP0_ $setup at 126554 ps, line 347
   FAIL switch timing: 1 violations in 1 classes are not allowed at TT
   refused as expected: build/checks/final/switch/bad/classes_TT_941.txt

The classifier of commit a1d481c passed the same input
(``PASS switch timing: 440 violations at TT, every one allowed``), with the
moved row as a static crossing. ``check-switch-bad`` runs the case, so
``make own-checks-bad`` includes it. ``make check-switch-timing-bad`` still
refused its short clock pulse with its own line.

The new script also failed, as it must, on the same TT report with a log
that lacks the bench's ``PASS switch`` line, with a log that holds a
``FAIL switch`` line of the bench, with switch 3 printed as going to
``ch_clk``, with the mux's clear set after the first switch, and with one
violation moved to 20 ns, before the first window opens. The classifier of
commit a1d481c passed the last of these.

Not checked
-----------

- The mux's clear and the 10 ns come from the RTL and the benches' source,
  not from the log. The 1176 ps bench shows the source only by lane 0's
  period 20 ns after each select edge.
- At SS in the 941 ps run, two violations on ``valid_previous`` came 6.0
  and 7.9 ns after the select edge to ``sys_clk`` at 307.237 ns, inside the
  settling time. They are classed as deselected. With ``D`` selected they
  would fail the class and need a look at which edge clocked them.
- No switch run holds the flops in functional mode after the ``scan_en``
  step, so the windows were seen to decide only before it, and the bad input
  needed its scan enable tied low.
- The make targets ran with ``-o`` on the views, the flat timing files and
  the select and force register list, whose sources the checkout had made
  newer than the release's build. The plain-gate simulation of
  ``check-switch-bad``, the whole of ``make own-checks-bad`` and the
  simulations themselves were not run again.

Changes
-------

======================================  ===================================================
File                                    Change
======================================  ===================================================
``scripts/switch_timing.py``            the windows from the log, and the class limited
                                        to them
``flow/checks.mk``                      the mux's clear and the settling time,
                                        ``check-switch-static-bad``
``flow/grade.mk``                       the classifier call takes a netlist
``tests/cases/switch_static_crossing``  the bad input
``.py``
======================================  ===================================================
