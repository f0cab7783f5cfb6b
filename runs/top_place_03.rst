Top placement 03: outline for the utilization target
=====================================================

The top's netlist of the RTL of commit afcc576, with the routed lane's views of
commit 22b8738, placed by the flow of commit 482d6e8 in six arrangements of
the accumulator macros. Each attempt was taken through placement
(``make place-top report-top check-top``), a trial global route with every
layer's capacity cut by a fifth, and a trial detailed route of the placed
design, all with six threads in a copy of the work tree. The chosen
arrangement is the flow's default.

Cause
-----

*Top placement 01* set the core from the measured areas at 52% and 2.2:1
and then grew it to hold two columns of four accumulator macros, 140.9 um
high against the 122 um that the target gives, so the outline came out at
314.5 x 142.6 um and the placed utilization outside the lanes at 25%.

In a 2.2:1 core the height follows the width, so only the width counts:
the results macros and their halo (18.4 um), the lane array and the east
region. The lanes fix the array at 214.3 to 219.5 um, which leaves the east
region about 40 um for 52%.

Attempts
--------

Utilization is the top's cells and SRAMs over the core less the lane
footprints, as the floorplan check measures it on the placed DEF. Setup is
compute mode at SS with ideal clocks on placement estimates. Overflow is
the count of gcell edges over the cut capacity in the trial global route;
none was over the real track count.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Core (um)
     - Utilization
     - Setup WNS (ps)
     - Overflow edges
     - Global-route WNS (ps)
     - Router violations
   * - A0: two columns of four (MY, R0), lanes 1.728 um apart, rows 2.16 um apart
     - 314.5 x 142.6
     - 25.5%
     - +15.8
     - 23
     - +10.0
     - 0
   * - A1: columns of three, three and two (MY, R0, MY), the third's pins on a channel at the east edge
     - 280.4 x 127.4
     - 44.3%
     - +64.2
     - 39
     - +0.0
     - 0
   * - A2: A1 with the lanes of a row abutting
     - 275.6 x 125.3
     - 48.5%
     - +40.1
     - 5
     - +31.0
     - 0
   * - A3: A2 with 9.6 um streets between macro rows, 0.864 um from the array, a 4.32 um east channel
     - 273.5 x 124.2
     - 50.6%
     - -7.2
     - 21
     - +6.0
     - 0
   * - A4: A3 with a 6.912 um bank channel
     - 270.9 x 123.1
     - 53.8%
     - -57.6
     - 15
     - -53.4
     - 0
   * - A5: A3 with the third column R0, facing a 4.32 um channel behind the second
     - 272.2 x 123.7
     - 51.8%
     - +51.3
     - 16
     - +64.7
     - 0

Lanes that abut lose nothing: the halos left no rows in a 1.728 um gap, and
the top crosses the lanes on M6 and M7. The streets cost no height, since a
2.2:1 core of this width is 123.7 um high and the three rows stand 120 um
with them. They carry the routes between the spine, the bank channel and
the east edge under M6: the trial routes of A1 had their overflow at the
west edge of the bank channel, on M6 over the first column. A4 shows that
the bank channel cannot shrink further: the capture's firmware read and
the write-path's stages lose 60 ps. In A5 the banks of macros 6 and 7 face
the bank channel's side of the second column, one column nearer the
capture's position stage than in A1 to A4, and the empty middle slot of the
third column holds the clock controls and the ADC and write-symbol flops
beside their pins on the spine's axis.

Two faults of placing the macros were found on the way and are mended in
the flow:

- A column at an arbitrary x gave 1,606 router violations at its M4 pins
  (metal spacing and shorts against the macro's own M4 supply stripes, 0.048
  um from each pin), where the router had dropped an M3 or M5 via onto a
  pin that a track crosses. MY columns at whole multiples of 0.144 um and
  R0 columns 0.118 um past them have no track through a pin, and routed
  with no violation.
- Where a macro's edge fell inside an M6 strap with less than 0.06 um of it
  over the macro, pdngen dropped the SRAM grid's vias there (PDN-0195). The
  rows now move by whole M4 tracks to where each edge takes at least half a
  strap's width or clears it.

Rotated macros, whose M4 pins would lie on a horizontal edge parallel to
the M4 tracks, were not tried.

Result
------

A5 is kept. The outline, with the port buffers of *Top routing 01*:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 275.616 x 127.980 um
   * - core
     - 272.160 x 123.660 um (2.201:1), 33,655.3 um2
   * - core less the eight lanes
     - 10,513.9 um2
   * - utilization, synthesized cells with scan twins
     - 48.1%
   * - utilization, placed
     - 52.0%
   * - utilization, routed (2,401.8 um2 of cells, 420.6 um2 of them 5,062 hold buffers)
     - 57.6%

``make check-top`` passes every item on the placed DEF. The routed figure is
over the check's band of +5 points, mostly by the hold buffers that the
SRAM write pins and the accumulator side's early clock call for (see *Top
routing 01*).
