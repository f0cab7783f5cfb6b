Release 1.3
===========

Release 1.3 was built by one ``make signoff`` and one ``make handoff`` from a
clean clone of commit 229437b, with ``build/`` an empty folder, on
2026-12-26 from 17:07 to 18:03::

   make -k signoff LANE_SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record
   make handoff

``make signoff`` took 50 min 22 s with the stage's own thread counts: both
levels of the base from release 1.2's RTL in ``base/``, ``make check-base``,
the ECO ``eco/eng_switched`` on the base's top, the sign-off command on the
lane and on the ECO's top, the project's own scripts, the floorplan and
spare check, and the drop estimate, all on the ECO's layout. ``make
handoff`` took 4 min 37 s and wrote 34 files. The final DEFs have the SHA-256 of release 1.2
for the base (top ``156f2e877fda4a5f...``, lane ``f3c769fca5389ad5...``) and
``318d87dfdd115d87...`` for the ECO's top, the same file as in *ECO switched
01*.

An earlier clean build, of commit f94f0af, passed ``make signoff`` in
50 min 40 s with the same final DEFs, but its ``make handoff`` stopped: the
ECO's parasitics rule named the SPEF of each corner and not the netlist that
comes with it, and in a clean build nothing else had asked for either.
Commit 229437b makes the netlist a target of the same rule, and the whole
build was run again from an empty folder.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adare_wpc_eco-eng_switched: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed

The clean clone stands where no locked limits are beside it, so ``lock``
does not apply there, and the ``--record`` runs write ``runs/signoff.csv``
rather than compare with it. ``frozen`` counted no cell added, removed,
resized or moved and 68 nets routed again, with the base layers, pins and
outline kept, and ``equiv`` proved the ECO's routed netlist equal to the
netlist synthesized from release 1.3's RTL, with ``scan_en`` at 0. With
``runs/signoff.csv`` committed, each level was run again with ``signoff run
--release`` from a checkout of commit 229437b beside the locked
limits, with ``build/`` the clean build's folder, each into a folder of its
own:

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc_eco-eng_switched: 31 passed; not applicable: antenna, rebuilt, faults

Own scripts
-----------

.. code-block:: text

   PASS scan shift: 20 chains flushed over 883 cycles
   PASS flat timing: 12 items; worst hold_slack_ps 6.9 (compute_FF), setup_slack_ps 13.6 (compute_SS)
   PASS clock skew and insertion: 57 items; worst capture_skew_ps 78.1 (capture_SS), ch_insertion_ps 337 (compute_SS), ch_skew_ps 33.9 (compute_SS), eng_insertion_ps 396.6 (capture_SS), eng_skew_ps 71.2 (compute_SS), sys_insertion_ps 337.1 (compute_SS), sys_skew_ps 7.3 (compute_SS)
   PASS switch: 50 switches, shortest eng_clk phase 467.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 3231 violations at SS, every one allowed
   PASS switch: 50 switches, shortest eng_clk phase 462.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 1057 violations at TT, every one allowed
   PASS switch: 50 switches, shortest eng_clk phase 461.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 105 violations at FF, every one allowed
   PASS SLVT share 0.00% of 99626 design cells over every copy, 1202 spare cells apart (limit 28%)
   PASS utilization and channels
   PASS latency: write symbols from edge n+3 in every one of 398 cycles, four ch_clk cycles after launch
   8 passed, 0 failed
   ok   utilization 0.510 against 0.52
   VDD worst_drop_mv 7.02 drop_pct 1.00 at clkbuf_leaf_2_eng_clk_acc_3 (232.6860, 65.6100), fed over 26 pin shapes on M7
   VSS worst_drop_mv 7.07 drop_pct 1.01 at clkbuf_leaf_2_eng_clk_acc_3 (232.6860, 65.8800), fed over 26 pin shapes on M7

The reset simulations passed in all eight cases, and the floorplan and
spare check passed with the 32 spares of the patch allowed and the three
joined flops on chain 16 (209 flops).

Figures
-------

==============================  ============================  ============================  ===================
Figure                          release-1.2                   release-1.3                   Limit
==============================  ============================  ============================  ===================
setup, worst mode, SS           lane +44.9 ps, top +88.4 ps   lane +44.9 ps, top +40.9 ps   0
hold, worst mode, FF            lane +6.9 ps, top +4.9 ps     lane +6.9 ps, top +4.9 ps     0, aim +3
flat timing                     +39.1 / +6.9 ps               +13.6 / +6.9 ps               0
capture skew, SS                78.1 ps                       78.1 ps                       80
``eng_clk`` skew, insertion     71.2, 396.5 ps                71.2, 396.6 ps                100, 595
``sys_clk`` skew, insertion     6.6, 336.0 ps                 7.3, 337.1 ps                 80, 350
``ch_clk`` skew, insertion      34.0, 337.0 ps                33.9, 337.0 ps                80, 350
shortest ``eng_clk`` phase      467, 462, 461 ps              467, 462, 461 ps              450
top wire length                 207,380 um                    209,405 um
top cell area                   1,707.8 um2                   1,707.8 um2
synthesized top                 8,578 cells                   8,773 cells                   20,000
==============================  ============================  ============================  ===================

The top's setup slack fell by 47.5 ps because the ``ID`` read select gained
a long branch to the ``reg_rdata[0]`` patch gate in ``north0`` and slowed
every read data bit (*ECO switched 01*). Flat timing reads that path 27 ps
tighter than the top's own timing, and the two were not reconciled. The
``sys_clk`` skew and insertion rose by 0.7 and 1.1 ps, both at the clock
pin of ``reg_rdata[1]``, a gated read data flop. No clock net was touched,
and the cause was not traced. The hand-off manifest names the base (release
1.2, commit d12b792, both final DEFs' SHA-256) and the GDS layers changed
against it, V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7.

Not run or not judged
---------------------

* The repair counts were not traced again, since the ECO adds no repair
  cell; they are the base's (*Release 1.2*).
* The own drop estimate at sign-off's powers was not run.
