Correlation 02: capture-mode setup of the flow against sign-off
===============================================================

On release 2.0 the flow's routed timing report read capture-mode setup at
SS as +112.0 ps, where sign-off read +106.3 ps (*Release 2.0*). This record
traces the 5.7 ps on the release's top, the final DEF of the clean build of
commit b77ee88 (``788fb17787a7a9ab...``), with that build's lane views and
final SPEF. The difference is the timers' reading of the ``sys_clk`` root
test mux on the register port's reference register. Nothing that the flow
reads differs from what sign-off reads at that path, so the flow was not
changed.

Method
------

Sign-off's slack and clock groups were run on the release's build at
commit 5594fce, each with ``--out`` in a folder of its own
(correlation-02-signoff)::

   signoff run -j 2 signoff/adare_wpc.toml --only slack --out ...
   signoff run -j 2 signoff/adare_wpc.toml --only clocks --out ...

.. code-block:: text

   PASS  slack        69 of 69 items passed, 233 s
   figures: period_ns=0.941 setup_slack_ns=0.028367 hold_slack_ns=0.005903
   PASS  clocks       27 of 27 items passed, 530 s

These are the release's figures, capture-mode setup at SS included
(0.106295 ns).

The flow's final report was run again by hand in a scratch folder, with
the environment that make gives it for ``report-route-top`` (the top's
layout, scan and scene settings, one thread), in each mode at both corners
(correlation-02-flow). Its timing and summary files are make's, byte for
byte. The same sessions then reported chosen endpoints with ``report_checks
-format full_clock_expanded``, the arcs of both root test muxes with
``report_dcalc``, the reference register of each clock's port budgets, and
each register's clock arrival as the constraints' ``at_mean_arrival``
counts it. The report was also run once in each mode with the TT libraries
in place of the fast ones, since the flow times no TT corner.

A plain OpenROAD session read what sign-off reads (correlation-02-openroad):
the kit's LEF and the final DEF, the kit's Liberty with sign-off's copies of
the register libraries (whose clock gates have no ``when`` condition on the
arc from CLK to GCLK), the final SPEF, the mode's SDC with ``SIGNOFF_MODE``
set, propagated clocks, recovery, removal and clock-gating checks, and the
SPEF once more after the SDC. The flow's ``final.spef`` is sign-off's
``SS.spef`` but for the date line. In all three modes this session read
sign-off's worst setup and hold at SS, TT and FF to 0.01 ps, and the mean
clock arrivals of sign-off's clock group (251.97, 291.05 and 331.59 ps for
``sys_clk``, ``ch_clk`` and ``eng_clk`` in capture mode at SS).

Worst path
----------

Both timers end at the same worst capture-mode path at SS, from
``reg_addr[5]`` to ``u_regs.request_addr[5]``. Its input delay counts from
the same reference register in both, ``u_regs.u_eng_requester.wdata[3]``,
whose late clock arrival starts the path.

=============================================  ======  ========
Point (ps)                                     flow    sign-off
=============================================  ======  ========
clock source latency                           0.0     0.0
arrival at ``sys_clk_port_b/Y``                45.9    45.9
``u_sys_test_mux.u_functional/Y``, late slew   16.4    30.0
``u_sys_test_mux.u_out/Y``, late delay         25.3    29.8
``u_sys_test_mux.u_out/Y``, late slew          37.8    40.4
``sys_clk_root_a/Y``, late delay               15.9    16.3
reference register's clock pin                 312.8   317.8
input external delay                           520.0   520.0
port to D                                      197.9   197.9
capture clock at ``request_addr[5]/CLK``       247.3   246.6
``u_sys_test_mux.u_out/Y``, early slew         29.8    26.0
clock uncertainty                              30.0    30.0
clock reconvergence pessimism                  0.0     0.0
library setup time                             15.6    15.6
slack                                          112.0   106.3
=============================================  ======  ========

The launch edge reaches the reference register 5.0 ps later at sign-off,
4.5 ps of it in ``u_out`` and 0.4 ps in the root pair's first inverter. The
capture edge comes 0.7 ps earlier at sign-off. Both timers read the rest
alike:

* Parasitics. The SPEF is the same file, and every stage of both clock
  paths carries the same load in both reports (27.4 fF at
  ``sys_clk_port_b``, 50.7 fF at ``sys_clk_tap_b``).
* Derates. Both apply 1.05 late and 0.95 early from the SDC. The late arc
  of ``u_out`` is 23.99 ps in the router's tables and 28.32 ps in
  sign-off's, reported as 25.3 and 29.8 ps.
* Library and corner. The cells, their tables at SS and the setup time
  are the same (the clock arc of ``u_functional`` gives 16.62 ps in both).
* Port budget, uncertainty and reconvergence. The input delay, the
  reference register and the 30 ps match, and neither timer gives a
  port's path reconvergence credit.
* Port driver. The BUFx4 driver's delay is split differently between the
  port and the first inverter (13.8 and 17.7 ps against 16.1 and 15.3 ps),
  with the same 31.4 ps in sum.
* ``eng_clk``. The generated clock's latency is traced the same way, and
  the worst ``eng_clk`` path (``u_acc_ram2``) reads +263.4 ps in both.

Cause
-----

``u_functional`` is a NAND2 whose A input carries the clock and whose B
input carries ``test_mode`` inverted, held at 1 by case analysis.
``report_dcalc`` at SS, late side, gives:

.. code-block:: text

   router's timer                 input_net_transition   Slew
   A ^ -> Y v                     41.51                  16.62
   B ^ -> Y v                      7.69                  11.44
   OpenROAD on sign-off's inputs
   A ^ -> Y v                     41.51                  16.62
   B ^ -> Y v                    104.97                  30.69

Sign-off's timer gives the held input the slew of the ``test_mode`` tree
and keeps the larger of the two arcs' slews at the output (30.0 ps on the
path), so ``u_out`` sees a slow clock input and takes 4.5 ps longer. On the
early side it keeps the smaller, so ``u_out``'s early slew comes from its
own held input (26.0 ps on the path against 29.8 ps in the flow), and the
root pair below is 0.7 ps quicker. These are the 5.0 and 0.7 ps of the
path.

The router's timer was then given sign-off's transitions at the four held
side inputs of both muxes with ``set_assigned_transition``. The B arc of
``u_functional`` gave 30.69 ps, as at sign-off, yet the output kept 16.36 ps
and the slack stayed at +111.99 ps. The router's timer takes no output slew
from an arc whose input is held, whatever that input's slew, so no setting
of what the flow reads closes the gap. *Flat timing 02* and *Correlation
01* found the same muxes behind hold at FF.

Other ends
----------

Every port whose budget counts from a register behind a root test mux
reads better in the flow by about the same amount, in every mode, and the
difference does not change with the period. ``in_sample[13]`` is not among
sign-off's reported paths, and its figure comes from the OpenROAD session.

==================================  ==========  ======  ========  ==========
End                                 check       flow    sign-off  difference
==================================  ==========  ======  ========  ==========
``request_addr[5]`` (capture)       setup SS    112.0   106.3     5.7
``request_addr[5]`` (compute)       setup SS    112.0   106.3     5.7
``nrz_in[3]``                       setup SS    193.2   185.5     7.7
``in_sample[13]``                   setup SS    351.1   343.4     7.7
``request_addr[5]``                 setup FF    247.5   245.3     2.2
``request_addr[5]``                 setup TT    200.5   197.2     3.3
``request_addr[4]``                 hold FF     8.1     6.0       2.1
``reg_rdata[0]`` (shift)            hold FF     8.6     5.9       2.7
==================================  ==========  ======  ========  ==========

In compute mode the worst path is ``u_acc_ram2``'s (+28.4 ps in both), so
the register port's 5.7 ps shows in capture mode alone.

At ``nrz_in[3]`` the two timers also take different reference registers,
``u_write_path.code_lookup[6]`` in the flow and
``u_write_path.precomp[6][2]`` at sign-off. Of the 7.7 ps, 6.2 ps is the
``ch_clk`` test mux and the root pair below it on the reference register's
clock, 0.8 ps the choice of register (their late arrivals in the router's
timer are 321.3 and 322.1 ps), and 0.7 ps the capture edge.

=========  ===================================  ===================================
Clock      flow's reference register            sign-off's
=========  ===================================  ===================================
sys_clk    ``u_regs.u_eng_requester.wdata[3]``  the same
ch_clk     ``u_write_path.code_lookup[6]``      ``u_write_path.precomp[6][2]``
eng_clk    ``u_broadcast.lane_cfg_addr[3]``     ``u_eng_target.bus_addr[1]``
=========  ===================================  ===================================

The mean-arrival lookup counts different registers in the two timers. In
sign-off's timer it counts every register at its active edge, the
glitch-free mux's two falling-edge registers (``gate_armed`` and
``gate_open``, at 65.2 ps) among them. In the router's timer it counts
rising-edge registers alone, and for ``eng_clk`` it also counts the ten
SRAM clock pins, which sign-off leaves out. The means are 250.08, 289.79
and 331.25 ps in the flow. Each ``ch_clk`` register's arrival, midway
between early and late, is 2.7 ps later at sign-off (the median), because
of the test mux. With the two falling-edge registers counted at sign-off's
arrival less those 2.7 ps, the flow's ``ch_clk`` mean falls to 288.33 ps
and its nearest register becomes ``precomp[6][2]``, sign-off's choice. The
lookup is sign-off's own, sourced by the SDC in both timers, and no setting
of the flow's report changes what it counts there. At under 1 ps it was
left as it is. The two ``eng_clk`` references arrive
0.1 ps apart at sign-off.

Period
------

``constraints/`` will take ``ch_clk`` and capture-mode ``eng_clk`` from 1,176
to 941 ps. A scratch copy of the capture-mode SDC with both clocks at 941 ps
and the chain budgets at 40% of it was timed in the flow's report and in
OpenROAD on sign-off's inputs (correlation-02-941). The worst capture-mode
setup at SS is then ``nrz_in[3]``, at -41.8 ps in the flow and -49.5 ps in
OpenROAD, 7.7 ps apart as at 1,176 ps. ``request_addr[5]`` stays at +112.0
and +106.3 ps. The ``nrz_data`` budget was left at 650 ps there, so the
negative slack is that copy's and tells only how the two timers compare.

Flow against sign-off by mode and corner
----------------------------------------

Worst slack in ps on the release's layout. The flow's TT figures come from
the one-corner sessions with the TT libraries, and OpenROAD is the plain
session on sign-off's inputs.

=======  ==========  ========  ========  =====  ==========
Mode     Check       sign-off  OpenROAD  flow   flow less
                                                sign-off
=======  ==========  ========  ========  =====  ==========
compute  setup SS    28.4      28.4      28.4   0.0
compute  hold SS     13.5      13.5      13.7   +0.2
compute  setup TT    197.2     197.2     200.5  +3.3
compute  hold TT     11.8      11.8      11.9   +0.1
compute  setup FF    245.3     245.3     247.5  +2.2
compute  hold FF     6.0       6.0       8.0    +2.0
capture  setup SS    106.3     106.3     112.0  +5.7
capture  hold SS     13.5      13.5      13.6   +0.1
capture  setup TT    197.2     197.2     200.5  +3.3
capture  hold TT     11.8      11.8      11.8   0.0
capture  setup FF    245.3     245.3     247.5  +2.2
capture  hold FF     6.0       6.0       8.0    +2.0
shift    setup SS    133.7     133.7     133.0  -0.7
shift    hold SS     13.5      13.5      13.5   0.0
shift    setup TT    375.6     375.6     375.4  -0.2
shift    hold TT     11.8      11.8      11.8   0.0
shift    setup FF    509.6     509.6     509.4  -0.2
shift    hold FF     5.9       5.9       8.0    +2.1
=======  ==========  ========  ========  =====  ==========

Every row more than 2 ps apart is a register-port path through a root test
mux (setup at ``request_addr[5]``, hold at ``request_addr[4]`` and
``reg_rdata[0]``). The flow's hold at FF reads 8.0 ps at SRAM pins, where
sign-off reads more, so those rows compare different ends. The routed
repair's 8 ps of hold margin covers the 2.1 ps.

Not checked
-----------

* No change was made, so there is no rebuild and no figure after a change.
  A local, strong drive of the muxes' held inputs from ``test_mode``
  (*Correlation 01*) was not tried.
* At the SRAM pins the flow reads worse than sign-off. At
  ``u_acc_ram2.u_macro/raddr_in[0]`` it reads +427.3 against +437.5 ps at
  SS, mostly at two AO33x2 gates whose A1 and B1 share a net, which the
  router's timer times as switching together (52.1 and 54.1 ps against 47.5
  and 49.2 ps). At ``u_acc_ram7.u_macro/wdata_in[21]`` it reads hold at FF
  as +8.0 against +11.4 ps, over a different early path. Neither was traced
  further.
* The 0.7 ps by which the flow reads shift-mode setup at SS worse (the
  ``u_on_sync`` crossing into ``u_regs.u_eng_requester``) was not traced.
* The lane was not compared.
