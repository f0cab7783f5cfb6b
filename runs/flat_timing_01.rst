Flat timing 01: which reference the port budgets take
=====================================================

Own checks 02 failed flat setup at SS in both functional modes:

.. code-block:: text

   FAIL compute_SS: setup_slack_ps -64.7 < 0 (u_eng_target.bus_wdata[10]$_SDFFE_PP0P_/SI)
   FAIL capture_SS: setup_slack_ps -47.7 < 0 (u_eng_target.bus_wdata[10]$_SDFFE_PP0P_/SI)

The path runs from ``scan_in[18]`` into the first flop of chain 18 at the top,
a path that the top's own sign-off met by 16.7 ps (top-signoff-02).

Diagnosis
---------

``scan_en`` is held at 0 in the flat run as in sign-off, since the run sets
the sign-off mode, and the scan input's setup check stays whatever the
enable. The difference lies in the reference of the port budget. The SDC
counts every budget from the mean clock arrival over the level's registers.
Sign-off of the top reads the lanes as timing views, so that mean covers
the top's own 1,555 ``eng_clk`` sinks. The flat run read the same SDC over
both netlists, and the mean took in the lanes' 14,000 registers too, about
100 ps later, so the input arrived later against an unchanged capture clock
at the top's early accumulator side.

Per mode the ports are timed as follows. In compute and capture mode every
scan input keeps its 40% budget on the clock of its chain, since sign-off's
port limits ask for one and a clocked port keeps its hold check, and the
scan outputs are held at 0 by ``test_mode``. In shift mode every port is
timed on ``scan_clk`` with 40% of 10 ns. In every mode the reference is the
mean arrival over the level's own registers, with the lanes behind their
views. The flow reads the same SDC, with ``scan_en`` left free so that the
shift paths get hold repair.

Fix
---

The flat run now reads the constraints as the top resolves them: a session
for each mode and corner loads the top's routed database, the lanes' timing
views of that corner and the top's parasitics, reads the mode's SDC and
writes it out with every reference pin resolved
(``scripts/flat_constraints.tcl``, commit 159b2ea). The reason stands once in
the compute and capture SDCs, by the scan ports.

===================================  ===============  ============
Flat figure                          Own checks 02    top-route-02
===================================  ===============  ============
setup, compute, SS                   -64.7 ps         +29.0 ps
setup, capture, SS                   -47.7 ps         +86.2 ps
setup, shift, SS                                      +105.5 ps
hold, worst of every mode, FF        +5.0 ps          +7.9 ps
hold, worst of every mode, SS                         +27.2 ps
===================================  ===============  ============

The worst flat setup path is now inside lane 4 (a regressor's product
register), and the worst flat hold path ends on a flop's scan input inside a lane, 7.9 ps at FF,
against the lane's own sign-off hold of 7.6 ps (lane-route-02): the lane's
flow keeps 8 ps of hold margin for the difference between flat and
per-level hold, and the difference came out at +0.3 ps here.
