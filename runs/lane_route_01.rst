Lane routing 01: clock tree to sign-off
=======================================

The first run of the lane from the placed database of *Lane placement 02*
through the clock tree, routing, GDS, views and a whole sign-off run, with
the flow of commit c12f9dc (``make cts-lane route-lane report-route-lane
gds-lane views-lane equiv-route-lane signoff-lane``). The layout stages took
about 15 seconds together on 8 threads, and the sign-off run about 5
minutes.

Clock tree
----------

Before the tree, each input and output that switches gets a ``BUFx2``
beside its pin (115 inputs, 43 outputs). The tree is built from the
``eng_clk`` pin at the middle of the south edge to the 141 clock gates and
the 54 flops that no gate drives, 195 sinks in all, behind which the gates
drive the other 1,583 flops.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - root and branch buffers
     - ``BUFx12f`` (LVT)
   * - leaf buffers
     - ``BUFx4f``, ``BUFx6f``, ``BUFx8``
   * - sinks per leaf cluster
     - at most 12
   * - skew limit
     - 15 ps
   * - clock wire estimate
     - M5

The tree came out with the root, 4 branch buffers and 36 leaf buffers, so
a gated flop is four cells from the pin (root, branch, leaf, gate). The
builder gave the gated and the free branches the same depth and sized the
clock gates up to LVT ``ICGx3`` and ``ICGx4``. At the slow corner it
reported 139.8 to 147.8 ps of insertion, 8.0 ps of skew of its own, 39.1 ps
of slew at the worst register and 2,962 um of clock wire.

Repair
------

Once the tree stood, the constraints were read again with the tree marked
built, so that the port budgets count from its mean arrival (138.0 ps at SS,
78.6 ps at FF). Setup then missed by 27.8 ps at SS and hold by 25.1 ps at
FF. Setup was repaired with 10 ps in hand (200 buffers inserted, 343
removed, 1,349 cells resized, 89 cones rebuilt), then hold with 8 ps in hand
(368 hold buffers).

Routing
-------

Global routing on M2 to M5, with capacity cut by 50% on M2, 30% on M3 and
20% on M4 and M5, used 31% of the tracks and ended without overflow. A
repair on the global routes added 107 hold buffers. (The stage's own log
was overwritten by run 02; these two figures come from a scratch run of
the same script on the same database, whose slacks equal the stage's.) Detailed routing ended
with no violation, 49,460 um of wire and 111,634 vias, and the router's
checker found no marker after the 33,527 filler cells went in. The final
database, DEF and netlist were written before extraction.

Timing
------

Compute mode with the flow's constraints, in which ``scan_en`` is free.
The flow's columns are the layout tool's estimates and extraction, the last column
sign-off's extraction with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
   * - tree, before repair
     - -27.8
     - -25.1
     - not taken
   * - tree, repaired
     - +18.9
     - +8.0
     - 1,706.2
   * - global routes, before repair
     - +18.8
     - +7.0
     - 1,706.2
   * - global routes, repaired
     - +20.4
     - +8.0
     - 1,715.1
   * - routed, extracted
     - +26.6
     - +7.5
     - 1,715.1
   * - sign-off
     - +31.7
     - +7.5
     - 1,715.1

TNS was 0 in every row after repair. Capture mode had +102.2 ps of setup and
shift mode +2,749.4 ps on the routed lane.

Sign-off
--------

The run ended ``SIGNOFF FAIL``: 22 checks passed, and five failed::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  gatesim      8 of 16 items passed
        fail final/test=dipulse,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL,
             after: ERROR at edge 1: scan_out not tied low
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for adare_lane

Slack, clocks, electrical, routing, drc, lvs, equiv and rtl passed. The
lane bench checks at every edge that ``scan_out`` is 0, which holds for the
RTL, where the port is tied low, but not for the stitched netlist, whose
``scan_out`` follows the last flop of its chain while ``scan_en`` is held
at 0. Every run on the final netlist stopped there, and so did the workload
run that power and the static drop need. The synthesized netlist passed,
since it has no chains yet. A scratch copy of the bench without that one
check passed all eight runs on the final netlist from three random starts
and from all ones. ``test_mode`` had no load, since the lane had no test
control. The fixes are in *Lane routing 02*.

The routed netlist was proved equal to the RTL with ``scan_en`` held at 0.
