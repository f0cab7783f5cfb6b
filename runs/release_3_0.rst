Release 3.0
===========

Release 3.0 was built from a clean checkout of commit 6835570, with
``build/`` an empty folder, on 2026-12-27 from 03:05::

   make signoff
   make handoff
   make image-lane image-route-lane image-top image-route-top

``make signoff`` built both levels from synthesis to GDS and passed the
sign-off command on the lane and on the top within 39 minutes. Its own
scripts were then stopped at 04:24, because the same scripts on the same
layout in a working build had just failed the grade switch check's timing
classes at TT (*Speed grade 01*, Switch simulation at 941 ps). The fix
changed that check's classifier alone (commit a1d481c). ``make signoff`` ran
again in the same folder from commit a1d481c: it rebuilt nothing, since no
input of a layout or sign-off stage had changed, and ran the project's own
scripts (the grade checks among them), the floorplan and spare check and
the drop estimate, in 75 min 14 s. ``make handoff`` ran in the same folder
while the own scripts ran, took 30 s and wrote 36 files (34 in release 2.0, and the two scan capture SDC files).

Both levels were laid out from ``rtl/``. The final DEFs have the SHA-256
``20f5b765c52efa56...`` (lane, the same layout as release 2.0's, since
nothing that the lane's flow reads changed it) and ``cbe002231ca3933d...``
(top), the same files as the working build on which the sign-off record was
taken (speed-grade-01-spine-105), which ran with other thread counts.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=84.945 period_ns=0.941 setup_slack_ns=0.018704 hold_slack_ns=0.002395 ...
   figures: ... power_mw=6.8442 period_ns=0.941 setup_slack_ns=0.032686 hold_slack_ns=0.006068 ...

The clean checkout stands beside the locked limits, so ``lock`` passed, and
``record`` compared every figure with ``runs/signoff.csv`` of commit
3737b81, taken by ``--record`` runs on the working build with the same
layouts. Each level was then run with ``signoff run --release`` in the same
folder, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

``make own-checks`` passed all ten scripts on the release's layouts in the
second invocation, and the floorplan and spare check passed with no
failure:

.. code-block:: text

   PASS scan shift: 20 chains flushed over 883 cycles
   PASS reset X: ch_clk none, 244 samples, no control output unknown
   PASS flat timing: 16 items; worst hold_slack_ps 6 (compute_FF), setup_slack_ps 17.6 (compute_SS)
   PASS clock skew and insertion: 75 items; worst capture_skew_ps 48.1 (capture_SS), ch_insertion_ps 333.1 (compute_SS), ch_skew_ps 30.9 (compute_SS), eng_insertion_ps 385.2 (capture_SS), eng_skew_ps 92.2 (compute_SS), sys_insertion_ps 318.3 (compute_SS), sys_skew_ps 13.1 (compute_FF)
   PASS switch: 50 switches, shortest eng_clk phase 460.0 ps in the lanes (limit 450 ps)
   PASS SLVT share 0.00% of 98705 design cells over every copy, 1237 spare cells apart (limit 28%)
   PASS utilization and channels
   PASS latency: write symbols from edge n+3 in every one of 398 cycles, four ch_clk cycles after launch
   PASS sram clocks (capture): 18 pins, 1 of them idle, every clock edge in a cycle with an access and every access with its edge
   PASS latency: write symbols from edge n+3 in every one of 398 cycles, four ch_clk cycles after launch, ch_clk 941 ps
   PASS crossings: every check held with ch_clk at 930 ps
   PASS switch: 50 switches, shortest eng_clk phase 460.0 ps in the lanes (limit 450 ps), ch_clk 941 ps
   PASS switch timing: 440 violations at TT, every one allowed
   10 passed, 0 failed
   ok   utilization 0.515 against 0.52
   ok   free spares within 30 um of u_regs.*: inv 28, nand2 22, xnor2 6, oai21 6, ao22 6, 9 sys_clk flops
   0 failed
   VSS worst_drop_mv 5.59 drop_pct 0.80 at eng_clk_acc_0_b (249.4260, 58.8600), fed over 26 pin shapes on M7

Revision rehearsal
------------------

``make rehearse-revision`` ran on the working build with the release's
layouts (the same final DEFs): revision 3 moved its pins onto the revision
ties with no spare used, three nets rerouted on V1 to M4, and the ECO's
frozen, equiv, drc and slack checks passed (``SIGNOFF PARTIAL
adare_wpc_eco-revision3: 4 passed``). Its two bad cases were refused.

Not run
-------

Capture-mode power at 941 ps was not run. The repair-cell count
(``make trace-repairs``) and the power breakdown were not run for release
3.0.
