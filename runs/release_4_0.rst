Release 4.0
===========

Release 4.0 was built from a clean checkout of commit 9240139, beside the
locked limits and with ``build/`` an empty folder, on 2026-12-27 from
09:28::

   make signoff
   make handoff
   signoff run -j 4 signoff/adare_lane.toml --release --out build/release/adare_lane
   signoff run -j 4 signoff/adare_wpc.toml -D design=design.json --release --out build/release/adare_wpc
   signoff run -j 4 signoff/adare_wpc_sq.toml -D design=designs/adare_wpc_sq.json --release \
     --out build/release/adare_wpc_sq

``make signoff`` ran once, without a stop, in 113 min 15 s. It built the
lane and signed it off, built ``adare_wpc``'s layout, and then ran two makes
side by side: ``adare_wpc``'s sign-off, own scripts, floorplan and spare
check and drop estimate, and the derivative ``adare_wpc_sq``'s layout,
sign-off, own scripts, floorplan and spare check and drop estimate. Its exit
status was 0.

The final DEFs have the SHA-256 ``20f5b765c52efa56...`` (lane) and
``cbe002231ca3933d...`` (``adare_wpc``), release 3.0's, and
``d9c99384198faf25...`` (``adare_wpc_sq``), the same file as the trial build
on which the derivative's sign-off record was taken (*Derivative 01*) and as
the working build, which ran with other thread counts.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS adare_wpc_sq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ============  ============  ==============
Figure                         lane          adare_wpc     adare_wpc_sq
=============================  ============  ============  ==============
setup slack, SS                +32.7 ps      +18.7 ps      +25.8 ps
hold slack, FF                 +6.1 ps       +2.4 ps       +4.1 ps
power, compute workload, TT    6.84 mW       84.95 mW      84.90 mW
static drop                    0.24%         0.97%         0.99%
die area                       2,892.7 um2   35,273.3 um2  35,215.9 um2
wire length                    49,204 um     214,022 um    192,570 um
=============================  ============  ============  ==============

``lock`` passed, since the checkout stands beside the locked limits, and
``record`` held every figure of each level to ``runs/signoff.csv``.

Own scripts
-----------

Each top's ``make own-checks`` ended ``10 passed, 0 failed``, its grade
checks ``5 passed, 0 failed``, and each floorplan and spare check ``0
failed``. On the flat layouts, capture mode, in ps:

=============================  =====================  =====================
Figure, SS / TT / FF           adare_wpc              adare_wpc_sq
=============================  =====================  =====================
setup slack                    17.6 / 96.0 / 128.2    16.5 / 102.5 / 138.4
hold slack                     11.3 / 12.4 / 6.0      23.6 / 12.8 / 6.0
``eng_clk`` skew               92.1 / 78.2 / 71.6     93.4 / 70.2 / 57.0
``eng_clk`` insertion          385.2 / 292.8 / 241.7  379.6 / 287.7 / 237.1
capture skew                   48.1 / 37.7 / 33.3     57.4 / 43.6 / 36.5
``ch_clk`` skew, insertion SS  30.9, 333.1            51.6, 325.9
``sys_clk`` skew, insertion    11.4, 318.3            13.3, 316.2
SS
mux phases, ``ch_clk`` 1176    461 / 463 / 460        465 / 461 / 456
mux phases, ``ch_clk`` 941     461 / 463 / 460        457 / 461 / 456
=============================  =====================  =====================

.. code-block:: text

   PASS scan shift: 20 chains flushed over 883 cycles
   PASS latency: write symbols from edge n+3 in every one of 398 cycles, four ch_clk cycles after launch, ch_clk 930 ps
   PASS sram clocks (capture): 18 pins, 1 of them idle, every clock edge in a cycle with an access and every access with its edge
   ok   utilization 0.515 against 0.52      (adare_wpc; 0.512 without spares)
   ok   utilization 0.508 against 0.52      (adare_wpc_sq; 0.506 without spares)
   ok   all 191 signal pins on their interface's edge
   ok   every own cell within 14.3 um of a spare group, limit 15 um and 1 um of legalization, 6 listed cells since removed
   VDD worst_drop_mv 6.33 drop_pct 0.90 at sys_clk_relay_b (178.5780, 22.4100), fed over 18 pin shapes on M7
   VSS worst_drop_mv 6.72 drop_pct 0.96 at ch_clk_port_b (178.5780, 19.9800), fed over 18 pin shapes on M7

The drop estimate of ``adare_wpc`` read 0.77% on ``VDD`` and 0.80% on
``VSS``.

Hand-off and release runs
-------------------------

``make handoff`` ran in the same folder once the sign-off had ended. It
wrote the views of ``adare_wpc``, the derivative's in a make of its own, and
55 files under ``build/handoff/`` (36 for the lane and ``adare_wpc``, as in
release 3.0, and 19 in ``adare_wpc_sq/``), with one manifest of commit
9240139 and no file of the checkout differing from it. The derivative's
abstract and views name the module ``adare_wpc``, at 191.808 x 183.6 um.

The three ``--release`` runs, each into a folder of its own, ran side by
side in the same folder and passed:

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS adare_wpc_sq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run in this build: the revision rehearsal, which passed on both tops
in a working build of the same layouts (*ECO revision 01*); the capture
test's power, the power breakdowns and the repair traces, which
*Derivative 01* and *Power 03* took on the same final DEFs.
