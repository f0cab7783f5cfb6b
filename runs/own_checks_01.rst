Own checks 01: the project's sign-off scripts on the final layouts
===================================================================

The first run of ``make own-checks`` and ``make own-checks-bad`` on the
routed lane and top of flow commit 482d6e8, with the scripts of commit
91562c7. Each level's netlist and parasitics were written from its final
DEF (lane ``421330ce620918bb``, top ``e32eff068b96d98d``, the first 16
hex digits of their SHA-256), extracted with the platform's rules, and the
same SPEF served every lane copy through ``read_spef -path``. Apart from
fillers, taps and decaps, these netlists hold the same cells under the same
names as the flow's ``final.v`` of each level. The top's
final DEF was rewritten twice during the run with the same content: the
flat timing run again on the last one gave the same figures to the last
digit. The reset check ran on the RTL and on both synthesized netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Verdict
   * - scan shift (``check-scan``)
     - lane chains 818 and 819 flops, top chains 16 to 19 of 206, 301,
       767 and 768 flops, every length and inversion as traced
     - as traced from the layout
     - pass
   * - four-state reset (``check-reset-x``)
     - no unknown control output, RTL and netlist, ``ch_clk`` running,
       stopped high, stopped low, not started
     - none unknown
     - pass
   * - flat timing (``check-flat-timing``)
     - setup -72.5 ps (compute, SS), hold +0.6 ps (compute, FF)
     - 0 ps
     - fail
   * - ``eng_clk`` skew, every sink of top and lanes
     - 94.8 ps (SS), 82.1 ps (TT), 77.6 ps (FF)
     - 100 ps
     - pass
   * - ``eng_clk`` insertion from the mux input
     - 585.1 ps (capture, SS), 465.1 ps (compute, SS)
     - 595 ps
     - pass
   * - ``sys_clk`` and ``ch_clk`` skew at the top
     - 9.9 and 36.5 ps (SS)
     - 80 ps
     - pass
   * - ``sys_clk`` and ``ch_clk`` insertion at the top
     - 354.3 and 368.3 ps (compute and capture, SS)
     - 350 ps
     - fail
   * - capture input flops against the capture banks
     - 220.8 ps (SS), 150.3 ps (TT), 109.9 ps (FF)
     - 80 ps
     - fail
   * - mux switches (``check-switch``)
     - shortest ``eng_clk`` phase 465 ps (SS), 459 ps (TT), 456 ps (FF)
     - 450 ps
     - pass
   * - SLVT share (``check-slvt``)
     - 0.00% of 108,112 cells
     - 28%
     - pass
   * - utilization (``check-utilization``)
     - lane 0.646, top 0.572
     - 0.60 and 0.52, from 2 points under to 5 over
     - fail (top)
   * - channels between lanes
     - spine 8.64 um, gaps within a row 0 um
     - 12 um
     - pass
   * - NRZ latency (``check-latency``)
     - write symbols from edge n+3 in all 398 cycles, RTL and netlist
     - n+3 exactly
     - pass

Misses
------

The setup miss is a path that only flat timing sees: from ``scan_in[7]``
through the top to the first flop of lane 3's chain 1
(``u_lane3/reset_n$_DFF_P_/SI``), -72.5 ps in compute and -62.3 ps in
capture at SS. It is the worst path of those modes. Shift meets setup, and
every mode meets hold at both corners. ::

    FAIL compute_SS: setup_slack_ps -72.5 >= 0 (u_lane3/reset_n$_DFF_P_/SI)
    ok   compute_FF: hold_slack_ps 0.6 >= 0 (u_write_path.gate_in$_SDFF_PP0_/D)

Two things make it. The top's constraints place the port budget (376 ps,
40% of the period) at the mean ``eng_clk`` arrival, and in the flat design
that mean is taken over the lanes' registers too, so the reference pin is a
lane flop at 505 ps (``u_lane5/...accumulator[0]``). The top's own sign-off
sees the lanes through their timing views and takes the mean over the top's
registers alone. The path also carries 13 hold buffers at the top, 392 ps
from the port to the lane pin. Which reference the port budgets should
count from in a flat run is for the constraints to settle.

In capture mode at SS the capture input flops see ``ch_clk`` 343 to 349 ps
after the port, and the capture banks and accumulator macros 540 to
564 ps after it, against the plan's 340 ps for that side. The accumulator
side therefore hangs too deep in the ``eng_clk`` tree for the capture path.
The ``ch_clk`` and ``sys_clk`` trees miss their insertion limit by 18 and
4 ps at SS. These figures are late arrivals and carry the constraints' 5%
derate. Without it they would be about 351 and 337 ps.

The top's utilization by the plan's definition came to 0.572 after routing,
beyond the floorplan check's window of 0.50 to 0.57.

Bad inputs
----------

``make own-checks-bad`` ran every check on an input that it must refuse,
and each refused it with the line shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (generator in ``tests/cases``)
     - Refusal
   * - scan shift
     - lane netlist with one scan flop's ``SE`` tied low
       (``scan_enable_cut.py``)
     - ``FAIL chain 1: scan_out follows scan_in at no delay``
   * - reset
     - write path with ``WR_CTRL.ENABLE`` out of the channel reset
       (``write_path_variant.py unreset``)
     - ``write symbols unknown: wr_gate x``
   * - flat timing
     - compute constraints with 830 ps of setup uncertainty on ``eng_clk``
       (``adare_wpc_compute_uncertain.sdc``)
     - setup -872.5 ps
   * - skew and insertion
     - lane netlist whose ``eng_clk`` passes eight more buffers
       (``lane_clock_delay.py``)
     - ``eng_clk`` skew 243.4 ps
   * - mux switches
     - top netlist with a plain AND gate for the mux's ``ch_clk`` ICG
       (``mux_plain_gate.py``)
     - shortest phase 101 ps at SS
   * - SLVT share
     - lane netlist with every other LVT cell in SLVT (``lane_slvt.py``)
     - 42.06%
   * - utilization and channels
     - top DEF with lane 7 moved 13 um east (``lane_moved.py``)
     - gap 13.000 um
   * - NRZ latency
     - write path with one more input register
       (``write_path_variant.py late``)
     - ``write symbols from edge n+4, not n+3``

Before the routed top
---------------------

The scripts were first run on the routed lane and the top's placed database
(``LANE_CHECK_STAGE=final TOP_CHECK_STAGE=5_detail_place``), with the
top's parasitics estimated from its placement. Scan shift, SLVT share,
latency and utilization (top 0.518) passed there. Flat timing and the clock
figures failed as they must on a top with no clock tree (``eng_clk`` skew
3,436 ps at SS), and the switch simulation saw no clock at any lane pin,
since one unbuffered net drove every sink. The bench was then tried without
delays on four switches, which passed at 470 ps, and failed the plain-gate
mux at 1 ps.

How the figures are taken
-------------------------

Scan shift, reset and latency run without delays, with a 1 ps clock-to-output
delay on every flop so that no clock path races a data path. Their timing
is left to sign-off.

The switch simulation holds ``scan_en`` at 1 after the resets, so that every
clock gate passes its clock and all 13,096 lane flops and the eight lane
clock pins are watched. The register port cannot write ``ENG_SEL`` then,
because its flops shift, so the select register's ``D`` is driven with its
scan enable forced low, and it takes each new select at a ``sys_clk`` edge
chosen at random among the next 16. The select edges fell in all twelve
parts of the ``ch_clk`` period at every corner. Every instance of the
netlist took its SDF delays, and no interconnect was left unresolved. The
simulator's timing checks only reported: at SS 298 violations on 87
instances, on the flops of the capture's first ``eng_clk`` stage and the
register block's synchronizers (crossings), on flops whose ``D`` changes
while they shift, on the mux's ``ch_clk`` synchronizer's first stage, and on
the clock gates in the cycle where the bench raises ``scan_en``. The SDF
gives 0 ps to 165 set and reset arcs, the mux's asynchronous clears among
them, which no switch uses. An excerpt of the three logs is in
``switch_01.txt``.

Skew and insertion are taken from the late rising arrival at every register
and macro clock pin of each tree, the clock gates left out. The ``eng_clk``
tree counts 14,643 sinks of the top and the eight lanes. The mux's own 40
flops are clocked from the port buffers ahead of the root test muxes and
belong to no tree. Insertion counts from the glitch-free mux's input for
``eng_clk``, from the port for ``sys_clk`` and ``ch_clk``, and in shift mode
from each test mux's ``scan_clk`` input. Shift mode takes its sinks from the
compute mode's list, since every tree carries ``scan_clk`` there. Setup and
hold are judged at SS and FF, and the clock figures at SS, TT and FF. The
SRAM delays rest on their typical-only views, so they are estimates.

In the reset case with ``ch_clk`` not started, ``wr_code`` is held to its
rule only once ``ch_clk`` has run in the channel reset, since a channel that
has never had a clock edge holds nothing. ``wr_gate`` and ``wr_trans`` are
held to 0 from the first instant in every case.
