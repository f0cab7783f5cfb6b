Hold repair 01: hold buffers by endpoint group
==============================================

The routed top of commit a5cb927 held 5,062 hold buffers (420.6 um2) and
measured 57.6% utilization against the floorplan check's 57% ceiling. A
script traced each hold buffer forward through any further hold buffers to
the pins that it feeds, and counted the buffers by endpoint group.

Diagnosis
---------

Most of them were never needed. In the flow's session the late latency of
``eng_clk`` ran through the clock-to-output of the mux's ``gate_open``
register (see *Clock structure 01*), and the same trace set the capture
clock of every ``ch_clk``-to-``eng_clk`` and ``sys_clk``-to-``eng_clk`` path.
At FF the capture stage's ``stage_sample[4]`` saw its clock at 310.7 ps with
the old constraints and at 246.1 ps with ``-combinational``, so its 11 hold
buffers, placed against 65 ps that don't exist, left 97 ps of hold slack.
The accumulator macros' write pins (1,511 buffers) were repaired against the
same late clock on the macros' side, which the macros' typical-only view
and its doubled derate made larger still. With the corrected constraints,
the hold endpoints before repair at the tree stage list no macro pin at all.

The groups that remain come from real arrival differences:

* ``u_regs`` and ``u_capture.in_*``: the register port and the ADC inputs
  have a minimum input delay of 0 against the mean arrival of their clock,
  and the input flops sit up to 38 ps after the reference register at FF.
* ``u_broadcast.lane_*``: the broadcast's lane registers sit on the rest tap,
  about 50 ps after the accumulator side whose registers and macros feed
  them.
* ``u_eng_target``: in compute mode the bridge's ``sys_clk`` registers launch
  into ``eng_clk`` registers on the rest tap, about 70 ps later.
* ``/SI`` groups: chains 18 and 19 run by location through both the
  accumulator side and the rest of the top.

Fix
---

The ``-combinational`` clock (commit 2d4d7a7) removes the false difference.
The tree (commit fe9995a) puts the accumulator side four pairs deep, 20 to
30 ps nearer the rest of the top, and hold repair may use the kit's hold
buffers (HB1xp67 to HB4xp67), which give about twice a BUFx2's delay for
their area at FF (30.6 ps for 0.102 um2 against 13.0 ps for 0.073 um2 at
0.72 fF).

==============================  ================  =================
Endpoint group                  commit a5cb927    top-route-02
==============================  ================  =================
SRAM write data                 1,174             271
SRAM write address              273               0
SRAM write mask and enable      63                0
``u_regs`` (D)                  334               263
``u_eng_target`` (D)            336               126
``u_capture.stage_*`` (D)       286               58
``u_broadcast.lane_*`` (D)      232               225
``u_broadcast.lane_*`` (SI)     193               135
``u_capture.g_bank`` (SI)       154               171
``u_capture.in_*`` (D)          130               125
``u_results`` (SI)              104               89
lane input pins                 42                59
others                          1,741             1,739
total                           5,062             3,261
==============================  ================  =================

A buffer that feeds several groups counts as a share in each. Utilization
went from 52.0% placed and 57.6% routed to 52.3% placed and 56.2% routed
(top-route-02), inside the check's window of 50% to 57%.

Not done: the broadcast's lane registers and the bridge's ``eng_clk`` side
could hang on a branch between the accumulator side and the rest tap, which
would halve those two groups' gaps. It was not tried, since the check passes
and the ``eng_clk`` skew limit leaves little room for another branch.
