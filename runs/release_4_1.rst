Release 4.1
===========

Release 4.1 was built from a clean checkout of commit 1e3e1c9, beside the
locked limits and with ``build/`` an empty folder, on 2026-12-27 from
23:36::

   make signoff
   make handoff
   signoff run -j 4 signoff/adare_lane.toml --release --out build/release/adare_lane
   signoff run -j 4 signoff/adare_wpc.toml -D design=design.json --release --out build/release/adare_wpc
   signoff run -j 4 signoff/adare_wpc_sq.toml -D design=designs/adare_wpc_sq.json --release \
     --out build/release/adare_wpc_sq

``make signoff`` ran once, without a stop, in 142 min, and its exit status
was 0. It built the lane and signed it off, built ``adare_wpc``'s layout,
and then ran ``adare_wpc``'s sign-off, own scripts, floorplan and spare
check and drop estimate beside the derivative's layout and the same steps
on it. ``make handoff`` then wrote 55 files in 21 min (manifest of commit
1e3e1c9), and the three ``--release`` runs passed. The return check
(``make check-switch-return``), which later commits add to the own
scripts, was run in the working build of the same layouts (*Switch checks
04*), not in this folder.

The final DEFs have the SHA-256 ``20f5b765c52efa56...`` (lane, release
3.0's), ``c0c5c8b65a77fde2...`` (``adare_wpc``) and ``0d8b362f61e52a9f...``
(``adare_wpc_sq``), the same files as the working builds on which the
sign-off record and the return runs were taken (*Clock gates 01*, *Switch
checks 04*).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS adare_wpc_sq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed, since the checkout stands beside the locked limits, and
``record`` held every figure of each level to ``runs/signoff.csv``. The
three ``--release`` runs in the same folder gave the same verdicts, with
coverage and mutants counted on the locked bench alone.

=============================  ============  ============  ==============
Figure                         lane          adare_wpc     adare_wpc_sq
=============================  ============  ============  ==============
setup slack, SS                +32.7 ps      +10.1 ps      +12.1 ps
hold slack, FF                 +6.1 ps       +5.3 ps       +0.9 ps
power, compute workload, TT    6.84 mW       85.14 mW      84.82 mW
static drop                    0.24%         0.97%         1.13%
die area                       2,892.7 um2   35,273.3 um2  35,215.9 um2
wire length                    49,204 um     219,283 um    193,771 um
=============================  ============  ============  ==============

The worst setup path of both tops is an NRZ input into its write-path
flop, and the worst hold paths are a register-port input into
``u_regs.request_wdata[0]`` (``adare_wpc``) and ``adc_sample[19]`` into
``u_capture.in_sample[19]`` (``adare_wpc_sq``), below the plan's +3 ps
aim there.

Own scripts
-----------

Each top's ``make own-checks`` ended ``10 passed, 0 failed``, its grade
checks ``5 passed, 0 failed``, and each floorplan and spare check ``0
failed``. The drop estimate with the SRAMs at the plan's power read 0.91%
(VDD) and 1.10% (VSS) on ``adare_wpc`` and 0.69% and 1.40% on the
derivative.

On the flat layouts, in ps:

=============================  =====================  =====================
Figure, SS / TT / FF           adare_wpc              adare_wpc_sq
=============================  =====================  =====================
flat setup (SS), hold (FF)     +17.6, +6.0            +16.1, +6.0
``eng_clk`` skew               69.6 / 64.1 / 63.0     94.5 / 74.6 / 65.0
``eng_clk`` insertion (SS)     385.9                  376.1
capture skew                   78.3 / 47.8 / 32.7     53.6 / 35.3 / 25.7
``sys_clk`` skew, insertion    8.9, 318.8             14.6, 321.0
``ch_clk`` skew, insertion     40.6, 339.9            48.3, 325.6
mux phases at 1176 ps          465 / 465 / 459        463 / 463 / 458
mux phases at 941 ps           463 / 465 / 459        461 / 463 / 458
return runs                    463 / 465 / 459        461 / 463 / 458
=============================  =====================  =====================

Not run
-------

On release 4.1's layouts the capture test's power at 941 ps, the power
breakdowns, the repair traces, the path classes, the comparison of the
flow's timer with sign-off's and the metal revision rehearsal were not
run.
