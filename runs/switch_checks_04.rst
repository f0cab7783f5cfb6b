Switch checks 04
================

Release 4.1 clears the glitch-free mux's ``ch_clk`` side in two steps
(*Adare-WPC plan*, Glitch-free mux). Two gate-level checks follow from it:
the clear windows of the existing switch check, and a new bench of forced
switches and resets with ``ch_clk`` coming back during the clear.

Clear windows
-------------

The switch check's timing classes allowed a D violation on the mux's
``ch_enable``, ``ch_on`` and ``gate_open`` only within 0.08 to 0.4 ns of the
clear at the 32nd ``sys_clk`` rise of the power-up reset, and required the
cleared ends' RESETN pins to share one net. On the first layout of the
change the SS classes failed at once::

   FAIL switch timing: the cleared ends' RESETN pins are on 2 nets, not on one clear net

The clear now comes at the 24th rise (22.114 ns) on ``ch_request_sync`` and
``ch_enable`` and at the 32nd (29.642 ns) on ``ch_on`` and the two gate
flops. ``scripts/switch_timing.py`` takes each step as a group with its own
time, its one RESETN net and its window, and the ends are the flops whose D
comes from a flop of the same step: ``ch_enable`` at the first,
``gate_open`` at the second. ``ch_on``'s input has been 0 since the first
step when the second comes, so it is no end. ``check-switch-clear-bad``
moves ``ch_enable``'s violation 20 ns after its own step. On the same
layout the SS classes then passed, with 3,416 violations, none of them on
a cleared end.

Returning clock
---------------

``tb/adare_switch_return_tb.sv`` (``make check-switch-return``) brings the
engine onto ``ch_clk``, stops ``ch_clk`` high or low until the detector
finds it absent, forces ``FORCE_SYS`` or drives ``sys_rst_n`` low for 32 to
60 cycles, and restarts ``ch_clk`` with its first rising edge at a random
point from the request to 40 ``sys_clk`` cycles after it, half the trials
aimed within 1.5 cycles of the 24th and the 32nd edge, before and after the
edge in turn. ``ch_clk`` runs at 941, 1176 or a random slower period up to
9.41 ns. Each trial must end with ``eng_clk`` from ``sys_clk``, judged by the
mux's two gated clocks and by lane 0's period, and every lane clock pin and
leaf flop must see no phase under 450 ps and no unknown edge.
``scripts/switch_return_timing.py`` classes the timing-check violations as
the switch check does, with this bench's windows: the static-crossing ends
from the settling time after each trial's clear gate, and the mux's
``ch_clk``-side flops at each edge of its clear (start-up, enable clear,
clear gate and end of the clear). A violation on the ``ch_clk`` clock gate
is never allowed.

Before the change the bench fails: on netlists synthesized without delays
from the RTL with the enable stages cleared at the 32nd cycle (the clear of
release 4.0), seven of 16 returns drawn from 30.5 to 32 cycles after the
request cut a high phase, to 229, 397, 21, 28, 160, 98 and 105 ps, and the
current RTL passed the same 16 trials at 470 ps
(``check-switch-return-bad``). A sweep of 48 returns from 29 to 33 cycles
cut phases on the old clear at 941, 1176 and 5,660 ps and none on the new
one, and a sweep of 24 from 22 to 26 cycles cut none on either.

Results on release 4.1's routed layouts, 12 trials a corner:

=============  ======  ==============  ===============================
Top            Corner  Shortest phase  Timing-check violations
=============  ======  ==============  ===============================
adare_wpc      SS      463 ps          2,169, every one allowed
adare_wpc      TT      465 ps          356, every one allowed
adare_wpc      FF      459 ps          39, every one allowed
adare_wpc_sq   SS      461 ps          2,090, every one allowed
adare_wpc_sq   TT      463 ps          1,533, every one allowed
adare_wpc_sq   FF      458 ps          967, every one allowed
=============  ======  ==============  ===============================

The shortest phase of every trial was a phase of ``sys_clk`` itself at a
lane flop, and every trial ended on ``sys_clk``. The runs were made in the
working build of the layouts that the release build reproduced
(``make check-switch-return`` and ``make TOP_NAME=adare_wpc_sq
check-switch-return``, 8 to 12 minutes each). The first TT run on
``adare_wpc`` failed its classes on four checks of the ``sys_clk`` reset
synchronizer's flops against a trial's release of ``sys_rst_n``::

   forced     $hold   ?       forbidden           4  u_clock_ctrl.u_sys_reset_sync, line 287 at 475927 ps

Both flops of a reset synchronizer take that release on their asynchronous
clears, and the second's D is 0 then, so a class now allows checks on the
reset synchronizers within two cycles of each release that the log names,
with a bad case that puts one 20 ns later and must fail. The runs above
are those after that change.

Not checked
-----------

A returning rising edge that meets the ICG's enable within its setup and
hold window at the enable clear can still give a short pulse (*Adare-WPC
design review*, M2). The window is some tens of picoseconds wide, random
trials do not find it, and the cell models pass such a pulse whole; the
timing classes would fail the enable's violation, which the bad case
``check-switch-return-timing-bad`` shows, but no trial has met it. A switch
to ``ch_clk`` stalled half-way by a stopped clock before a forced one is not
among the trials (M1).
