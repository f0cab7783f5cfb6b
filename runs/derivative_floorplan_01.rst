Derivative floorplan 01: the row of the ninth slot
==================================================

The derivative ``adare_wpc_sq`` holds its eight lanes in three rows of three
slots, and the ninth slot, at the east end of a row, takes four accumulator
macros beside the strip along the east edge (*Adare-WPC plan*, Derivative
adare_wpc_sq). This record compares the slot in the south row with the slot
in the middle row, each placed, given its clock trees and globally routed,
and names the choice.

Both were built at commit ebc1f3f from the same synthesized netlist and the
released lane's views, with ``make TOP_NAME=adare_wpc_sq TOP_TRIAL=_S
SQ_SLOT_ROW=south global-route-top report-top`` and the same with
``TOP_TRIAL=_M SQ_SLOT_ROW=middle``, in folders of their own
(derivative-floorplan-01-south, -middle). The clock figures are the flow's
clock report on the tree stage's database with placement estimates
(``TOP_CLOCK_STAGE=6_cts``, capture mode at SS), and the lengths come from
``scripts/floorplan_measures.tcl`` on the global-route database. Release
3.0's routed ``adare_wpc`` is given for scale where the same measure exists.

Arrangements
------------

==============================  ====================================  ====================================
Item                            South row                             Middle row
==============================  ====================================  ====================================
rows, north to south            three lanes, three lanes, two lanes   three lanes, two lanes and the
                                and the slot                          slot, three lanes
lanes facing lower / upper      five / three                          four / four
channel
slot macros                     two pairs against the slot's north    two pairs against the slot's south
                                edge, clock controls and port flops   edge, the free band above them
                                in the slot's south band
strip                           pair two high at the south end,       port flops and clock controls at
                                results macros at the north end       the south end, the pair two high,
                                                                      results macros toward the north
``eng_clk`` centre              (174.3, 85.0), in the strip's street  (146.6, 89.6), in the slot's east
                                                                      bank channel
pairs, accumulator side /       4 / 10                                3 / 8, as ``adare_wpc``
capture input flops
==============================  ====================================  ====================================

The pair counts were set for each arrangement on its own tree stage, so
that both compare at their best balance of the capture skew against the
``eng_clk`` skew. Both share the outline (die 191.808 x 183.600 um,
35,215.9 um2, core aspect 1.051, floorplan utilization 47.7%), the pins,
the channel branches at x 80.4 um and the rest of the top two pairs below
the centre.

Figures
-------

=============================================  =============  =============  =================
Figure                                         South row      Middle row     ``adare_wpc`` 3.0
=============================================  =============  =============  =================
``eng_clk`` trunk, mux pair to the farthest    282.0          258.8          219.0
lane pin (um)
``eng_clk`` skew, estimate (ps)                96.6           88.0           88.4
``eng_clk`` insertion, estimate (ps)           397.9          388.8          385.0
capture skew, estimate (ps)                    54.4           42.8           32.7
``ch_clk`` skew / insertion, estimate (ps)     75.1 / 337.9   56.7 / 341.2   51.9 / 359.2
``sys_clk`` skew / insertion, estimate (ps)    18.1 / 295.2   14.4 / 297.4   5.5 / 315.1
longest broadcast hop, driver to lane pin      171.1          165.5          119.5
(um)
NRZ path, pins through the four register       284.7          364.5          302.3
stages to the pins (um)
global route, overflow of the repair's         69 / 4         62 / 0         958 / 22
incremental routes / edges still over the
adjusted capacity at the end
setup at global route before / after repair    -9.6 / -0.5    -4.5 / +7.7    -116.3 / +19.8
(ps, SS)
placed setup, compute / capture / shift (ps,   55.1 / 55.1 /  53.3 / 53.3 /  46.6 / 46.6 /
SS, ideal clocks)                              281.6          346.7          214.8
=============================================  =============  =============  =================

The ``adare_wpc`` clock estimates are its tree stage's, read the same way
(release 3.0's routed figures are 92.2, 48.1 and 30.9 ps of ``eng_clk``,
capture and ``ch_clk`` skew). The edges left over the adjusted capacity
all have free tracks; the middle row ended with none.

Choice
------

The middle row is kept. Its ``eng_clk`` skew estimate, 88.0 ps, leaves
12 ps of the 100 ps limit, where the south row's 96.6 ps leaves 3.4 ps, less
than the 5 ps the plan asks of the trees' structure. The cause is the trunk:
with the slot in the south row the mux stands in the slot's south band and
the trunk to the north-west lane runs 282 um, 23 um more than from the
middle row and 63 um more than in ``adare_wpc``, and to reach both channels
from a point between them it has to turn up the strip. The middle row also
keeps the capture skew 11.6 ps lower, since its accumulator macros stand
closer together, and its ``ch_clk`` skew 18 ps lower. The south row's
shorter NRZ path (its accumulators stand beside the ADC pins, and the write
path runs down the strip) and its slightly better placed slack do not
outweigh the clock margin.

Both arrangements exceed the plan's 150 um for a broadcast hop, at the two
western lanes of the upper channel (lanes 0 and 3 in the middle row, whose
drivers stand in the slot's free band). Setup met the period on every
broadcast path at global route, and the routed derivative keeps it
(*Derivative 01*); the plan's hop figure is therefore not met in this
outline, and stays listed.

Trials before these
-------------------

* The macro rows of both arrangements were moved by whole M4 tracks until
  the floorplan's log showed every M5-to-M6 via placed (PDN-0110 and
  PDN-0200 refused otherwise). The strip's pair stands two high without a
  gap in the middle row, since a 2.16 um gap left M5 pieces without an M6
  strap.
* A first middle-row layout with the results macros flush with the core's
  north edge packed the register-port flops and their hold cells into the
  9 um column east of the results macros, and hold repair stopped short at
  global route on ``reg_rdata`` (-34.7 ps before the pass, RSZ-0066). The
  results macros moved down by 3.84 um, which leaves a band of rows under
  the north pins, and the register block's region takes that band, the
  column and the east end of the upper channel. Global routing then
  repaired hold without a short pass.
* The first trees put a pair at each lane column below each channel pair,
  as ``adare_wpc`` puts one below its centre, and the lanes landed about
  40 ps later than the accumulator side (estimate 128 ps of ``eng_clk``
  skew in the middle row). The channel pairs now drive the lane pins
  directly, and the rest of the top hangs a stage lower.
* A trial folder first took the lane by a link under another build folder;
  its stamps, which hold the build path, then ran the lane's flow again in
  the release build. The lane was restored from release 3.0's build
  (``20f5b765...``), and trials now take ``TOP_TRIAL``, which keeps the lane
  where it is.

Not measured here: flat timing, the switch simulation, power and static
drop of either trial; those run on the kept arrangement (*Derivative 01*).
