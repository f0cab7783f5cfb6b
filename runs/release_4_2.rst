Release 4.2
===========

Release 4.2 was built from a clean checkout of commit bc47f9e, beside the
locked limits and with ``build/`` an empty folder, on 2026-12-28 from
17:25::

   make signoff
   make handoff
   make image-route-top
   make TOP_NAME=adare_wpc_sq image-route-top
   signoff run -j 4 signoff/adare_lane.toml --release --out build/release/adare_lane
   signoff run -j 4 signoff/adare_wpc.toml -D design=design.json --release --out build/release/adare_wpc
   signoff run -j 4 signoff/adare_wpc_sq.toml -D design=designs/adare_wpc_sq.json --release \
     --out build/release/adare_wpc_sq

``make signoff`` ran once, without a stop, in 136 min, and its exit
status was 0. It built the lane and signed it off, built ``adare_wpc``'s
layout, and then ran ``adare_wpc``'s sign-off, own scripts, floorplan and
spare check and drop estimate beside the derivative's layout and the same
steps on it. ``make handoff`` then wrote 55 files in 1 min; its manifest
names commit bc47f9e and two files that differ from it, the two routed
pictures, which the picture targets rewrote in the same folder and which
the commits after bc47f9e hold. The three ``--release`` runs passed.
Beside the build, sign-off's DRC ran on both tops with further draws of
windows (*Kit rules 01*).

The final DEFs have the SHA-256 ``20f5b765c52efa56...`` (lane, release
3.0's), ``f09e5fa8e0a403fb...`` (``adare_wpc``) and ``7ef6cd583f2a6c04...``
(``adare_wpc_sq``). In a working build of the same flow, whose final DEF
of ``adare_wpc`` was this same file, ``adare_wpc``'s DEFs of global
placement, detailed placement and the tree stage held the same COMPONENTS
as release 4.1's (*Kit rules 01*).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS adare_wpc_sq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed, since the checkout stands beside the locked limits, and
``record`` held every figure of each level to ``runs/signoff.csv``. The
pending list's one row, a ``tool:`` row on sign-off's DRC, drew this note
on both tops, since DRC passed in the windows that it read::

   note: nothing fails under the pending row *:drc in signoff 1.6d: remove the row if its fault is mended

The row stays: its fault is in the deck, which drops the M1 to M3 gaps at
short edges, and in the share of windows read, and neither is mended in
the installed sign-off command (*Kit rules 01*).

=============================  ============  ============  ==============
Figure                         lane          adare_wpc     adare_wpc_sq
=============================  ============  ============  ==============
setup slack, SS                +32.7 ps      +9.2 ps       +14.1 ps
hold slack, FF                 +6.1 ps       +5.7 ps       +3.6 ps
hold slack, shift, FF          +6.1 ps       +6.2 ps       +4.4 ps
power, compute workload, TT    6.84 mW       85.15 mW      84.88 mW
static drop                    0.24%         0.97%         1.15%
die area                       2,892.7 um2   35,273.3 um2  35,215.9 um2
wire length                    49,204 um     219,271 um    195,032 um
DRC windows read               all           73 of 364     76 of 380
=============================  ============  ============  ==============

The worst setup path of both tops is an NRZ input into its write-path
flop (``nrz_data[2]`` on ``adare_wpc``, ``nrz_data[0]`` on the
derivative). The worst hold paths are ``reg_wdata[9]`` into
``u_regs.request_wdata[9]`` (``adare_wpc``) and ``adc_valid`` into
``u_capture.in_valid`` (``adare_wpc_sq``), which meets the plan's +3 ps
aim.

Own scripts
-----------

Each top's ``make own-checks`` ended ``12 passed, 0 failed``, its grade
checks ``5 passed, 0 failed``, and each floorplan and spare check ``0
failed``. The gap script (``make check-short-gaps``) read no gap under any
of its twelve rules on the lane and on either top. The drop estimate with
the SRAMs at the plan's power read 0.90% (VDD) and 1.09% (VSS) on
``adare_wpc`` and 1.18% and 1.33% on the derivative, whose estimate warns
that up to 4.5% of a macro supply pin's area meets no wire or via.

On the flat layouts, in ps:

=============================  =====================  =====================
Figure, SS / TT / FF           adare_wpc              adare_wpc_sq
=============================  =====================  =====================
flat setup (SS), hold (FF)     +14.9, +6.0            +11.9, +5.3 (shift)
``eng_clk`` skew               78.7 / 71.9 / 70.9     95.8 / 75.6 / 63.8
``eng_clk`` insertion (SS)     393.7                  379.4
capture skew                   76.8 / 46.6 / 31.9     62.6 / 40.9 / 30.2
``sys_clk`` skew, insertion    8.9, 313.8             12.5, 340.1
``ch_clk`` skew, insertion     40.4, 339.7            40.1, 326.1
mux phases at 1176 ps          464 / 459 / 457        461 / 461 / 457
mux phases at 941 ps           461 / 459 / 457        459 / 461 / 457
return runs                    461 / 459 / 457        459 / 461 / 457
=============================  =====================  =====================

The return runs allowed 2,261, 1,203 and 38 timing-check violations at SS,
TT and FF on ``adare_wpc`` and 1,546, 4,133 and 370 on the derivative, each
in a class that the check lists. ``adare_wpc``'s capture skew is over the
plan's 75 ps aim at SS, and the derivative's ``eng_clk`` skew is 4.2 ps
under the 100 ps limit, where the plan asks 5 ps of margin by structure.

Not run
-------

On release 4.2's layouts the capture test's power at 941 ps, the power
breakdowns, the repair traces, the path classes, the comparison of the
flow's timer with sign-off's and the metal revision rehearsal were not
run.
