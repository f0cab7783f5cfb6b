Lane routing 02: scan outputs held low in mission mode
======================================================

The lane rebuilt from global placement to sign-off with the flow of commit
22b8738, after *Lane routing 01* failed gate simulation, power, static drop
and structure. Tool log lines of this run are in
``tools/excerpts/lane_route_02.txt``.

Cause and fix
-------------

In run 01 the bench stopped every run on the final netlist at its first
edge, because ``scan_out`` followed the last flop of each chain while the
bench expects the port tied low, as the RTL ties it. ``test_mode`` had no
load and failed the unread-input rule.

Each chain now reaches its output buffer through an ``AND2x2`` whose other
input is ``test_mode``, added where the chains are stitched. ``scan_out``
is 0 whenever ``test_mode`` is 0, as in the RTL, and shows the chain in
scan test, where the shift constraints hold ``test_mode`` at 1. The
floorplan and scan check follows that gate from each chain's end to its
pin, and was seen to fail chain 0 on a copy of the placed DEF with the
gate's second input moved to ``scan_en``.

A first try put the gate in place of the output buffer. Sign-off then
failed one more item::

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

since the compute constraints hold ``test_mode`` at 0, the outputs are
constant there, and port buffering leaves constant outputs out. The buffer
now stays after the gate.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
   * - tree, before repair
     - -28.2
     - -25.0
     - not taken
   * - tree, repaired
     - +21.6
     - +7.8
     - 1,709.0
   * - global routes, before repair
     - +22.6
     - +6.2
     - 1,709.0
   * - global routes, repaired
     - +22.6
     - +8.0
     - 1,720.3
   * - routed, extracted
     - +28.2
     - +7.9
     - 1,720.3

These are the flow's figures in compute mode, with ``scan_en`` free, and
TNS was 0 in every row after repair. The tree reported 142.0 to 150.5 ps of
insertion at SS, 8.5 ps of skew of its own, four levels to every gated flop
and 2,976 um of clock wire. Hold repair after the tree added 390 buffers,
whose chains end on 117 scan inputs and 96 data inputs of flops, and repair
on the global routes 100 more. Global routing used 31.3% of the tracks on
M2 to M5 and ended with no overflow. Detailed routing ended with no
violation, 49,243 um of wire and 111,983 vias, and the checker found none
after the 33,332 filler cells. The GDS holds every one of the DEF's 45,277
components and 117,966 vias as instances of the kit's cells and of via cells.

Sign-off
--------

The run with ``--record`` ended ``SIGNOFF PASS`` (26 checks passed, 8 not
applicable, among them record), and a second run without it ended
``SIGNOFF PASS`` with 27, the record check included. Sign-off times the lane
with ``scan_en`` held in each mode, on its own extraction.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - compute (941 ps)
     - +34.0
     - +117.2
     - +149.0
     - +27.2
     - +14.9
     - +7.6
   * - capture (1176 ps)
     - +133.2
     - +187.7
     - +219.5
     - +27.2
     - +14.9
     - +7.6
   * - shift (10 ns)
     - +2,780.4
     - +2,834.9
     - +2,866.7
     - +27.2
     - +14.9
     - +7.6

The worst setup path in compute mode is the multiply stage, from
``weight[18]`` to ``product[71]`` of regressor 1. The worst hold paths at
every corner are scan paths into flops' SI pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mean clock arrival at the registers, SS / TT / FF
     - 132.4 / 96.3 / 76.2 ps
   * - clock skew between registers joined by a path
     - 9.0 ps
   * - port registers off the mean, worst
     - 4.7 ps
   * - clock slew at the registers, TT
     - 25.2 ps
   * - power, workload run at TT
     - 6.84 mW
   * - static drop, VDD / VSS
     - 0.22% / 0.20% (limit 1%)
   * - router violations, DRC markers judged
     - 0, 0
   * - cell area, utilization
     - 1,720.3 um2, 65.2%

The kit's deck found 9,995 markers in nine rules that stock blocks also
break, which sign-off does not judge. The rtl check rests 473 of its 4,952
compare points on random cycles, the accumulators among them. Equivalence
of the routed netlist with the RTL passed by proof with ``scan_en`` held at
0 (``make equiv-route-lane``). Flat timing with the top was not run.

Hand-off to the top
-------------------

The views are written from the routed database, one corner a session, from
the lane's constraints without their port drivers:
``build/adare_lane/views/adare_lane.lef`` (pins, M5 straps, ``SYMMETRY X
Y``) and ``adare_lane_slow.lib``, ``adare_lane_typical.lib`` and
``adare_lane_fast.lib`` beside it. The GDS is ``build/adare_lane/final.gds``,
the file that this sign-off run passed.

.. list-table::
   :header-rows: 1

   * - Latency from the ``eng_clk`` pin to the flops, no derates
     - SS (ps)
     - FF (ps)
   * - pin driven by a ``BUFx4``, as the lane's constraints have it, mean
     - 133.3
     - 76.5
   * - the same, earliest to latest register
     - 122.3 to 144.2
     - 69.6 to 82.2
   * - ideal edge at the pin, as the views are written, mean
     - 115.9
     - 69.4
