Top placement 02: regions for the clock controls and the register block
========================================================================

The same netlist, lane views and outline as *Top placement 01*, with the
flow of commit e9f6944 (``make place-top report-top ir-top check-top``).
The log check ran with the three rules that *Top placement 01* lists.

Cause
-----

In run 01 the placer took the clock controls (both root test muxes, the
glitch-free mux and the ``eng_clk`` test mux) to the middle of the spine,
at x = 124 to 140 um, the centroid of their ideal-clock sinks. The clock
pins are on the east edge at x = 318 um, so each root would have started
with 180 um of wire, and the accumulator side, which must hang on an early
branch beside the mux, would have started half a die away from it. The ADC
input flops were spread from x = 231 um to the edge.

Fix
---

Two placement regions, whose members are found by query:

- the east edge strip (2.59 x 38.88 um, east of the accumulator columns,
  about the spine's axis) holds the clock controls and the flops within two
  gates of the ``adc_*`` and ``wr_*`` ports, 112 cells;
- the west band between the results macros holds the register block's
  flops and the flops within two gates of the ``reg_*`` and ``nrz_*``
  ports, 165 cells.

Scan twins take their flop's place in a region. ``scan_en`` moved from the
east end of the south edge to its middle (x = 175 um), since it reaches
every flop and lane.

Results
-------

The clock controls now stand at x = 313.7 to 315.0 um, y = 66.4 to 73.2
um, beside their pins, and every ADC and write-symbol flop is in the strip.

.. list-table::
   :header-rows: 1

   * - Compute mode
     - Run 01
     - East strip
     - and west band
     - and ``scan_en`` moved
     - and flops two gates deep
   * - ``sys_clk`` setup WNS (ps)
     - -116.3
     - -159.0
     - -108.0
     - -100.3
     - -111.5
   * - ``eng_clk`` setup WNS (ps)
     - +0.1
     - -105.5
     - +27.1
     - +41.3
     - +26.2
   * - ``ch_clk`` setup WNS (ps)
     - +227.6
     - +208.3
     - +191.4
     - +216.9
     - +143.0
   * - worst ``scan_en`` path (ps)
     - met
     - -52.4
     - -32.1
     - -1.7
     - -28.7
   * - cell area (um2)
     - 1,815.4
     - 1,812.2
     - 1,916.9
     - 1,920.9
     - 1,886.9

With the east strip alone, the placer drew ``u_regs.force_sys`` and
``u_regs.eng_sel``, which select the mux's source, towards the mux, and the
register-port writes of both then crossed the die inside the 362 ps that
the port budget leaves (-94.8 ps). The west band keeps them beside the
register port. The last column is the flow as committed. Between the last
three columns the register-port path moves by 11 ps and ``eng_clk`` by 15
ps from placement alone, so differences of that size are noise here.

The worst ``scan_en`` paths run to the scan enables of the capture banks
in compute mode, where sign-off holds ``scan_en`` at 0, so they exist only
in the flow's view.

All three modes at SS, ideal clocks, placement parasitics, ``scan_en``
free:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``sys_clk`` (941 ps)
     - ``ch_clk`` (1176 ps)
     - ``eng_clk``
     - ``scan_clk`` (10 ns)
     - Hold WNS
   * - compute
     - -111.5
     - +143.0
     - +26.2 (941 ps)
     -
     - -10.7
   * - capture
     - -111.5
     - +143.0
     - +176.3 (1176 ps)
     -
     - -10.7
   * - shift
     - +498.2
     - +970.5
     -
     - +5467.5
     - -10.7

The worst shift path is still the bound from ``ch_rst_n`` to the write
symbols (-3165.2 ps), for the reason given in *Top placement 01*. The 32
``sys_clk`` misses are all in ``u_regs``: ``reg_rdata`` (31, worst -111.5
ps, 11 gates and 461 ps behind the port) and ``reg_err`` (-67.0 ps), the
local-read decode of the register port that *Top placement 01* describes.

The static drop estimate (``make ir-top``: lanes at 14.6 mW, SRAMs at the
plan's 2.0 and 1.5 mW, the top's cells at an input activity of 0.1, 138 mW
in all, sources on the M7 straps) is 1.19% on VDD and 0.82% on VSS, the
worst at the clock controls in the east edge strip, against the 2% budget.
It is an estimate: the lanes' power comes from their placed netlist, and
sign-off feeds the grid as its configuration says.

``make check-top`` passed every item but utilization (25.5% against 52%).
