Top sign-off 01
===============

Three whole runs of ``signoff run signoff/adare_wpc.toml --out
build/signoff/adare_wpc -j 4`` (``make signoff-top``) on the routed top of
*Top routing 01*, each after the lane's own sign-off had passed on
``build/adare_lane/final.gds`` and with no other sign-off run on the
machine. The third ran with ``--record`` and wrote the top's figures to
``runs/signoff.csv``.

Runs
----

The first run, on the flow of commit 482d6e8, failed six checks::

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 8 ports meet logic with no buffer or pad between: adc_valid, ch_rst_n, nrz_data[0], nrz_data[2], nrz_data[3] and 3 more
    FAIL  slack        72 of 75 items passed
        fail hold/compute/FF: -0.000785 ns (at least 0), u_capture.cap_rdata[18]$_SDFF_PP0_/QN to u_eng_target.rdata[18]$_DFFE_PP_/D
    FAIL  clocks       24 of 27 items passed
        fail port_skew/compute/SS/eng_clk: 0.05797 ns (at most 0.04705), u_eng_target.bus_wdata[10]$_SDFFE_PP0P_/CLK at 0.4569, mean 0.3989

with crossings, constrained and record. The placement had no port buffers
of its own, and the repairs took out those that placement had made. A
chain end of ``eng_clk`` stood on the rest of the top while the other three
stood on the accumulator side. Routed repair kept 3 ps of hold in hand.
Commit e879458 buffers every switching port before repair and keeps those
buffers, puts the end registers of chains 18 and 19 on the accumulator
side, and keeps 8 ps of hold. The second run then failed electrical on
``scan_clk`` alone, which is held constant outside scan test and so gets
no buffer from the placement; commit a5cb927 gives it an inverter pair at
its pin, like the port clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - verdict
     - 24 passed, 6 failed
     - 27 passed, 2 failed
   * - setup slack (ns)
     - 0.0226
     - 0.0167
   * - hold slack (ns)
     - -0.0008
     - 0.0077
   * - port skew (ns)
     - 0.0596
     - 0.0424
   * - cell area (um2)
     - 2,358.6
     - 2,401.8
   * - static drop
     - 1.00% (7.0 mV)
     - 1.18% (8.3 mV)
   * - power (mW)
     - 132.76
     - 132.75
   * - DRC and LVS
     - pass
     - pass

The third run's verdict::

    SIGNOFF FAIL adare_wpc (not signed off): 27 passed; failed: crossings, constrained; not applicable: frozen, antenna, rebuilt, faults, record

Misses
------

Both remaining checks fail on the lanes' scan outputs, and both stand in
``signoff/pending``::

    FAIL  crossings    11 of 13 items passed
        fail unlisted/compute: 16 crossings with no [[crossing]] entry: u_lane0.scan_out[1] (asynchronous) to scan_out[1] (sys_clk), ...
        fail unlisted/capture: 16 crossings with no [[crossing]] entry: u_lane0.scan_out[1] (asynchronous) to scan_out[1] (ch_clk), ...
    FAIL  constrained  23 of 26 items passed
        fail endpoints/compute: 16 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

Since *Lane routing 02* each lane chain leaves through an AND gate with
``test_mode``. The lane's timing views are written from its compute
constraints, where ``test_mode`` is 0, so the gate is constant there and
the views give ``scan_out[1:0]`` no timing group. At the top the pins then
look asynchronous, and ``scan_out[15:0]`` are unconstrained in every mode,
shift included, where the chains' last hop is not timed at all. The views
need arcs from these pins, from constraints that leave ``test_mode`` free
or hold it at 1. No entry was added to the configuration for them.

Not judged by these runs: flat timing of both levels, the clock-tree skew
and insertion on the flat design, the switch simulation and the scan shift
of the final netlists, which are the project's own scripts.
