Derivative 01: adare_wpc_sq against adare_wpc
==============================================

This record compares the derivative ``adare_wpc_sq`` with release 3.0's
``adare_wpc``, the same netlist in two outlines, and lists the fixes that the
derivative's first layouts needed. The derivative's figures come from the
trial build of commit df6240e (runs derivative-01-signoff and the others named below), whose stage scripts and
settings are those of the release; ``adare_wpc``'s come from release 3.0's
clean build and sign-off (release-3.0) and, for the path classes, from a
rebuild of the same final DEF (``cbe00223...``) at commit b76df77.

Sign-off
--------

=================================  ==================  ==================
Figure                             ``adare_wpc``       ``adare_wpc_sq``
=================================  ==================  ==================
verdict                            PASS, 30 checks     PASS, 29 checks and
                                                       the record written
setup slack, SS                    +18.7 ps            +25.8 ps
hold slack, FF                     +2.4 ps             +4.1 ps
hold slack, shift and scan         +2.4 ps             +5.4 ps
capture, FF
die                                275.616 x 127.980   191.808 x 183.600
                                   um, 35,274.3 um2    um, 35,215.9 um2
wire length                        214,022 um          192,570 um
vias                               160,570             135,794
wire capacitance at SS             37.70 pF            30.92 pF
placed cells                       11,702              11,720
power, compute workload at TT      84.95 mW            84.90 mW
of which clock                     2.49 mW             2.42 mW
static drop                        0.97%               0.99%
DRC violations                     0                   0
=================================  ==================  ==================

Release 3.0's worst hold was ``scan_in[13]`` into lane 6 in shift and scan
capture at FF, whose pin stood under the lane's column. On the derivative
every lane's chains enter in the channel that the lane faces, so that a
chain's pin wire runs along the channel, and the worst hold in shift is the
mux's own falling-edge pair (+5.4 ps); the worst hold of all is an ADC input
at FF (+4.1 ps). The register-port outputs and the write-symbol outputs
lose most: their flops stand in the strip and the south edge region, and
the ports' output budget now meets a longer wire to the pins.

Path classes
------------

Worst slack of each class, in ps, from ``make path-classes-top`` (the flow's
timer on the parasitics that sign-off extracts, one corner a session). It
reads setup a few ps lower than sign-off on the register port (+16.5 ps
against +25.8 ps) and hold a few ps higher, as *Correlation 01* and *Correlation 02*
describe; the classes compare the two layouts on one method. Compute and
capture read the same but for the capture inputs.

=============================  ==============  ==============  ==============  ==============
Class                          Setup SS, wpc   Setup SS, sq    Hold FF, wpc    Hold FF, sq
=============================  ==============  ==============  ==============  ==============
NRZ inputs                     +35.2           +40.4           +13.2           +10.2
ADC inputs                     +121.0          +175.7          +27.9           +8.5
register-port inputs           +86.1           +129.6          +8.0            +7.2
register-port outputs          +154.1          +16.5           +56.1           +120.3
write-symbol outputs           +92.0           +19.5           +49.3           +69.0
``ch_rst_n`` to the outputs    +126.5          +36.5           untimed         untimed
write path                     +92.0           +19.5           +8.2            +9.3
capture inputs, compute        +227.2          +165.7          +11.0           +10.9
capture inputs, capture        +152.7          +101.4          +11.0           +10.9
accumulator macros' reads      +17.6           +27.0           +163.7          +160.8
into the accumulator macros    +17.6           +27.0           +7.7            +8.2
results macros' reads          +515.2          +543.8          +193.2          +182.0
into the lanes                 +186.6          +143.6          +8.3            +17.3
from the lanes                 +231.4          +202.4          +57.4           +72.9
engine mux                     +137.7          +268.9          +23.5           +22.3
register block                 +86.1           +129.6          +8.0            +7.2
bridge, channel side           +332.1          +240.9          +8.9            +8.3
scan inputs                    +186.6          +143.6          +8.3            +11.8
all                            +17.6           +16.5           +7.7            +7.2
=============================  ==============  ==============  ==============  ==============

On ``reg_rdata[21]`` the flow's timer reads +18.9 ps and sign-off +28.1 ps
on the release build. Both take ``u_regs.irq_status[7]`` as the budget's
reference register, but the flow takes its clock with the 5% early derate
and credits 53.7 ps of common path, so that it stands at 293.7 ps after
the edge, where sign-off takes it at 305.6 ps; that is 11.9 ps of the
difference, and the launch 2.6 ps more in sign-off the rest.

In shift the derivative's setup reads +314.7 ps at sign-off (the mux's
clear chain, bounded at 941 ps as in ``adare_wpc``) and its scan paths keep
several ns. The read-modify-write of the accumulator macros, which binds
``adare_wpc``, gains 9.4 ps, since each macro's bank stands in its own bank
channel beside it; the register port and the write symbols take its place.

Clock trees
-----------

The own clock check on the flat layout (``check-clock-trees``), capture mode
unless marked, in ps:

=============================  =====================  =====================  =====
Figure                         adare_wpc, SS/TT/FF    adare_wpc_sq,          Limit
                                                      SS/TT/FF
=============================  =====================  =====================  =====
``eng_clk`` skew               92.2 / 78.2 / 71.6     93.4 / 70.2 / 57.0     100
``eng_clk`` insertion, SS      385.2                  379.6                  595
capture skew                   48.1 / 37.7 / 33.3     57.4 / 43.6 / 36.5     80
``ch_clk`` skew, insertion SS  30.9, 333.1            51.6, 325.9            80,
                                                                             350
``sys_clk`` skew, insertion    13.1, 318.3            13.3, 316.2            80,
SS                                                                           350
=============================  =====================  =====================  =====

The ``eng_clk`` skew keeps 6.6 ps of its limit at SS, the capture skew
17.6 ps of its 75 ps aim. ``sys_clk`` insertion rose from 278.8 ps on the
first routed derivative to 316.2 ps with the relay pair: the pin's pair
stands in the upper channel, 65 um from the pin, where legalization moved
it out of the register block's region, and the test mux at that region's
south end was nearer the relay point than the pin, so it too hangs on the
relay by the south edge. The lanes are reached through a centre in the
slot's bank channel and one pair in each channel, which gives the farthest
lane 259 um of trunk against 219 um in ``adare_wpc`` (*Derivative floorplan
01*). The mux phases over 50 switches read 465, 461 and 456 ps at SS, TT and
FF with ``ch_clk`` at 1176 ps (``check-switch``), against 461, 463 and 460 ps in
``adare_wpc``; the limit is 450 ps.

Fixes
-----

=====================================  ================================  ====================================
Fault on the first routed derivative   Fix                               Gain
=====================================  ================================  ====================================
spare groups at a region's edge lost   a group whose centre lies in a    spare reach 20.9 um to 14.3 um
cells to the legalizer, up to 90 um    region keeps its cells there      (limit 15 um), every group whole
away                                   (``SPARE_GROUP_REGION``)
the mux's ``sys_clk`` side hung on     a relay pair beside the mux       clock slew 135.8 ps to 57.4 ps at
the pin's pair 170 um away             (``CTS_PORT_RELAYS``)             TT (limit 60 ps), 37 pins moved
the switch simulation showed clock     two bounded classes of the        every violation in an allowed class
edges at the mux's clear and at the    switch check, the first in        at SS, TT and FF
capture's sample stage                 *Switch checks 03*, the stage
                                       registers in the static crossing
the results macros flush with the      macros 4.8 um lower, a band of    hold repair at global route without
north edge packed the register port    rows under the north pins         a short pass
=====================================  ================================  ====================================

The strip's accumulator pair stands two high without a gap, and the drop
estimate finds up to 4.5% of a macro supply pin's metal at their shared edge
without a via. Its log rule for the derivative allows that message, and
sign-off's grid and drop checks pass on the same layout.

Repair cells, utilization and power
-----------------------------------

The repair trace (``make TOP_NAME=adare_wpc_sq trace-repairs``, tables by
``scripts/trace_repairs.py``) counts the cells that each stage's repair
added; ``adare_wpc``'s counts are *Power 03*'s.

=========================  =====================  =====================
Kind, cells (um2)          ``adare_wpc``          ``adare_wpc_sq``
=========================  =====================  =====================
hold repair                1,373 (108.1)          1,752 (130.5)
setup rebuffers            597 (43.8)             287 (20.0)
design repair (slew)       292 (28.6)             289 (30.4)
port buffers               183 (13.3)             183 (13.3)
ties, remaps, scan ends    82 (4.4)               80 (4.2)
all                        2,527                  2,591
=========================  =====================  =====================

The derivative trades half the setup rebuffers for 379 more hold cells. The
largest share of them (195) holds the register block's paths into the
engine side of the bridge, whose registers now stand at the other end of
the strip and whose clocks come through test muxes at opposite edges
(*Adare-WPC plan*, Derivative adare_wpc_sq, ``scan_clk``); 169 more hold
the capture's paths into the broadcast. The routed utilization by the
project's definition is 50.8% with spares and 50.6% without (floorplan and
spare check on the trial build), against 51.5% and 51.2% for ``adare_wpc``.

Power by class at TT, from sign-off's power runs and ``make
power-breakdown-top`` and ``power-breakdown-capture-top``, each adding up to
sign-off's figure; the capture test is the locked testbench's
``test=capture`` with ``ch_clk`` at 941 ps (``make power-capture-top``). The
derivative's tables are kept as ``runs/derivative_01_power_top.tsv``,
``runs/derivative_01_capture_top.tsv`` and ``runs/derivative_01_trace_top.txt``:

=====================================  ========  ========  ============  ============
mW                                     Compute,  Compute,  Capture,      Capture,
                                       wpc       wpc_sq    wpc           wpc_sq
=====================================  ========  ========  ============  ============
SRAM clock pins, accumulator ``rclk``  2.329     2.329     1.850         1.850
SRAM clock pins, accumulator ``wclk``  0.248     0.249     3.159         3.159
SRAM clock pins, results ``clk``       1.176     1.176     0.002         0.002
SRAM other pins, read data, leakage    1.389     1.383     1.327         1.327
SRAM ``power.macro_mw``                19.000    19.000    19.000        19.000
lanes, at the lane's sign-off          54.753    54.753    54.753        54.753
clock trees                            2.336     2.278     2.146         2.148
clock gates                            0.158     0.141     0.083         0.073
registers                              2.475     2.438     2.206         2.191
logic                                  0.659     0.621     0.543         0.490
repair                                 0.376     0.493     0.199         0.270
spares and their tie cells             0.045     0.038     0.045         0.037
total                                  84.945    84.898    85.313        85.300
=====================================  ========  ========  ============  ============

The two outlines draw the same power to within 0.05 mW: the derivative's
shorter wires take 0.06 mW from the clock trees and 0.04 mW from the logic,
and its extra hold cells add 0.12 mW. As in *Power 03*, the lanes count at
their compute power in the capture test too, where the plan has them idle,
so the capture figure is a record, not a target. The lane's own breakdown is
unchanged (6.8442 mW).

Not measured here: the derivative's gate-level grade checks at 941 ps,
which ``make signoff`` runs (release-4.0).
