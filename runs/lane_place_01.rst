Lane placement 01
=================

The first run of the lane from RTL to a placed, scan-swapped database, with
the flow of commit 1c2d6de (``make place-lane report-lane equiv-lane
check-lane``) on the lane RTL of commit 535625a. Placement summaries and the
equivalence verdict are in ``tools/excerpts/lane_place_01.txt``.

Floorplan
---------

The core is sized from the synthesized cell area with every flop counted at
the area of its scan twin, at 60% utilization and the plan's aspect ratio
of 69 over 67.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cell area
     - 1,472.1 um2
   * - added by the scan twins
     - 119.3 um2
   * - die
     - 53.568 x 54.000 um
   * - core
     - 51.408 x 51.840 um (2,665.0 um2)
   * - utilization at the floorplan
     - 59.7%
   * - cell area after placement, taps left out
     - 1,652.4 um2 (62.0%)

All 160 signal pins are on M3 on the south edge, with ``eng_clk`` at the
middle. The 1,637 flops were swapped to ``SDFHx*`` scan flops, the 141 clock
gates have their test enable on ``scan_en``, and the chains were stitched
after global placement into two chains of 818 and 819 flops. Timing-driven
global placement had already built a buffer tree on ``scan_en`` (three
buffers at the port), so ``repair_design`` found nothing to do.

Timing
------

Setup and hold at SS with the lane's constraints of each mode (5% derate,
uncertainty 30 ps setup and 10 ps hold), ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period (ps)
     - Setup WNS (ps)
     - Target (ps)
     - Hold WNS (ps)
   * - compute
     - 941
     - +17.9
     - -47
     - -9.3
   * - capture
     - 1176
     - +103.3
     - -59
     - -9.3
   * - shift
     - 10000
     - +2750.5
     -
     - -9.3

The worst compute paths are the regressors' two arithmetic stages::

    Startpoint: g_regressor[3].g_used.u_regressor.weight[9]$_DFFE_PP_
    Endpoint: g_regressor[3].g_used.u_regressor.product[46]$_DFFE_PP_
                                  17.9   slack (MET)
    Startpoint: g_regressor[3].g_used.u_regressor.product[48]$_DFFE_PP_
    Endpoint: g_regressor[3].g_used.u_regressor.accumulator[39]$_DFFE_PP_
                                  22.7   slack (MET)

In capture and shift the worst path runs from ``scan_en`` through its
buffer tree to the scan enables, since the flow leaves ``scan_en`` free and
the constraints give it 70% of the period outside the lane. Sign-off holds
it constant in each mode. The hold misses are the input ports into their
boundary flops (``bc_data[62]`` to ``bc_data_q[62]``), with a minimum input
delay of 0 and 10 ps of hold uncertainty. They are left to hold repair
after the clock tree.

Checks
------

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0.
The floorplan and scan check passed every item, and sign-off's early run
passed lock, placement (taps), constrained, exceptions and sdc. Routing,
the clock tree and extracted timing were not run.
