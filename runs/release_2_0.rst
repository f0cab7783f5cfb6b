Release 2.0
===========

Release 2.0 was built by one ``make signoff`` and one ``make handoff`` from a
clean checkout of commit b77ee88, with ``build/`` an empty folder, on
2026-12-26 from 21:42::

   make signoff LANE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record
   make handoff
   make rehearse-revision
   make power-breakdown-top power-breakdown-lane

``make signoff`` took 53 min 22 s with the stages' own thread counts: both
levels from synthesis to GDS, the sign-off command on the lane and on the
top, the project's own scripts, the floorplan and spare check, and the drop
estimate. ``make handoff`` then took 25 s and wrote 34 files, since every
view it needs but the top's timing views and the SPEF by corner had been
built. The hand-off and the rehearsal ran in the same folder from commit
7b13c55, which adds only the sign-off record and the picture to b77ee88.

Both levels were laid out from ``rtl/``. The final DEFs have the SHA-256
``20f5b765c52efa56...`` (lane) and ``788fb17787a7a9ab...`` (top), the same
files as the last working build before the commit, which ran with other
thread counts.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adare_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=84.602 period_ns=0.941 setup_slack_ns=0.028367 hold_slack_ns=0.005903 ...
   figures: ... power_mw=6.8442 period_ns=0.941 setup_slack_ns=0.032686 hold_slack_ns=0.006068 ...

The clean checkout stands where no locked limits are beside it, so
``lock`` does not apply there, and the ``--record`` runs write
``runs/signoff.csv`` rather than compare with it. With ``runs/signoff.csv``
committed (commit adc54e1), each level was run again with ``signoff run
--release`` from a checkout of commit 7b13c55 beside the locked limits,
with ``build/`` the clean build's folder, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

``make own-checks`` passed all nine scripts on the release's layouts, and
the floorplan and spare check passed with no failure:

.. code-block:: text

   PASS scan shift: 20 chains flushed over 883 cycles
   PASS reset X: ch_clk none, 244 samples, no control output unknown
   PASS flat timing: 12 items; worst hold_slack_ps 6 (compute_FF), setup_slack_ps 28.4 (compute_SS)
   PASS clock skew and insertion: 57 items; worst capture_skew_ps 50.1 (capture_SS), ch_insertion_ps 339.3 (compute_SS), ch_skew_ps 27.5 (compute_SS), eng_insertion_ps 392.8 (capture_SS), eng_skew_ps 93.4 (compute_SS), sys_insertion_ps 326.1 (compute_SS), sys_skew_ps 15.3 (compute_FF)
   PASS switch: 50 switches, shortest eng_clk phase 459.0 ps in the lanes (limit 450 ps)
   PASS SLVT share 0.00% of 98462 design cells over every copy, 1238 spare cells apart (limit 28%)
   PASS utilization and channels
   PASS latency: write symbols from edge n+3 in every one of 398 cycles, four ch_clk cycles after launch
   PASS sram clocks: 18 pins, every clock edge in a cycle with an access and every access with its edge
   ok   free spares within 30 um of u_regs.*: inv 28, nand2 22, xnor2 6, oai21 6, ao22 6, 8 sys_clk flops
   ok   every own cell within 14.4 um of a spare group, limit 15 um and 1 um of legalization, 27 listed cells since removed
   VDD worst_drop_mv 5.89 drop_pct 0.84 at eng_clk_mux_b (249.4260, 61.8300), fed over 26 pin shapes on M7
   VSS worst_drop_mv 7.27 drop_pct 1.04 at eng_clk_mux_b (249.4260, 61.5600), fed over 26 pin shapes on M7

The switch simulation's shortest phases were 463, 463 and 459 ps at SS, TT
and FF, with 5,652, 222 and 144 timing-check violations, every one in an
allowed class. The last two lines are the drop estimate with the SRAMs at
the plan's 19 mW alone.

Revision rehearsal
------------------

``make rehearse-revision`` made the scratch revision 3 on the release's
top (*ECO revision 01*): the loads of bit 0's tie moved onto the tie-high
net of bit 1, two pins and no spare, and three nets were routed again.

.. code-block:: text

   eco report: 0 spares used, 3 nets rerouted, layers V1 M2 V2 M3 V3 M4
   PASS gds xor: 40 layers compared, 6 differ, as the report gives: V1 M2 V2 M3 V3 M4
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        69 of 69 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL adare_wpc_eco-revision3 (not signed off): 4 passed; not run: ...

M1 and V4 to M7 are unchanged. ``eco-tie-bad`` refused a move onto a tie
of the old value and a base with no tie-high left.

Hand-off
--------

``build/handoff`` holds 34 files of both levels with the manifest of
commit 7b13c55 (``manifest: 34 files, 278590936 bytes``). The release's
``RELEASE_ECO`` is empty, so the top's files are the base's own.

Power
-----

The top reads 84.602 mW against 132.977 mW in release 1.3, and the lane
6.844 mW against 6.938 mW (*Power 02*, which splits both by class and
cause). The goals of at most 100 mW and 7.0 mW are met.

Not run
-------

- Capture-mode power: sign-off's workload is the compute-mode one.
- The revision rehearsal's bench, which expects revision 2, and the rest of
  its sign-off.
- Test patterns for the chains.
