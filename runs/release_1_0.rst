Release 1.0
===========

Release 1.0 was built by one ``make signoff`` and one ``make handoff`` from a
clean clone of commit dff4d34, with ``build/`` an empty folder, on 2026-12-26
from 00:28 to 01:02. ``make signoff`` took 33 min 46 s on 8 threads, the lane's
whole flow included, and ``make handoff`` 23 s. Both levels' final DEFs are
byte for byte those of top-route-02 and lane-route-02 (SHA-256
``834e05b16c73c899...`` for the top, ``421330ce620918bb...`` for the lane), so
the records of those runs describe this layout.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed

Each level was then run again with ``signoff run --release``, each into a
folder of its own, and both passed.

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

.. code-block:: text

   PASS flat timing: 12 items; worst hold_slack_ps 7.9 (compute_FF), setup_slack_ps 29 (compute_SS)
   PASS clock skew and insertion: 57 items; worst capture_skew_ps 61.4 (capture_SS), ch_insertion_ps 333.6 (compute_SS), eng_skew_ps 79.6 (compute_SS)
   PASS switch: 50 switches, shortest eng_clk phase 464.0 ps in the lanes (limit 450 ps)
   PASS switch: 50 switches, shortest eng_clk phase 462.0 ps in the lanes (limit 450 ps)
   PASS switch: 50 switches, shortest eng_clk phase 458.0 ps in the lanes (limit 450 ps)
   PASS utilization and channels
   8 passed, 0 failed

==============================  ============================  ===================
Figure                          release-1.0                   Limit
==============================  ============================  ===================
setup, worst mode, SS           lane +34.0 ps, top +71.6 ps   0
hold, worst mode, FF            lane +7.6 ps, top +8.1 ps     0
flat setup and hold             +29.0 ps, +7.9 ps             0
capture skew, SS                61.4 ps                       80 ps
``eng_clk`` skew, SS            79.6 ps                       100 ps
``ch_clk`` insertion, SS        333.6 ps                      350 ps
static IR drop                  lane 0.22%, top 1.00%         1%, 2%
power, TT                       lane 6.84 mW, top 132.6 mW
                                (126.0 mW lanes and SRAMs)
synthesized cells               lane 10,030, top 8,578        20,000 each
top utilization, routed         56.2%                         50% to 57%
==============================  ============================  ===================

Hand-off
--------

``make handoff`` wrote 32 files into ``build/handoff/`` and a manifest that
names commit dff4d34 and lists no file changed since it. The top's views
were written at the slow, typical and fast corners in sessions of their
own. Figures that rest on the SRAMs' typical-only model are estimates, as
the hand-off README says.

Not judged
----------

The top's DRC deck ran on 73 of the die's 364 windows and left 36,310
markers in 15 rules that stock blocks break too. ASAP7 has no LVS deck, so
the GDS's metal was traced to the cells' pins. The switch simulations'
timing-check violations are reported and not judged (*Own checks 03*). Eight
mutant survivors of the review draws stand as weaknesses (*Top mutants 02*).
