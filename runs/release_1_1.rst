Release 1.1
===========

Release 1.1 was built by one ``make signoff`` and one ``make handoff`` from a
clean clone of commit 68d0a4c, with ``build/`` an empty folder, on 2026-12-26
from 04:54 to 05:32. ``make signoff`` took 37 min 44 s on 8 threads, the
lane's whole flow included, and ``make handoff`` 19 s. The final DEFs
have the SHA-256 ``66bfbf1ed5b0b015...`` (top) and ``c49196ee7a2fbbdd...`` (lane), the
layouts of *Area recovery 01*, run k. The RTL, constraints, outlines and pins
are release 1.0's.

Three earlier clean builds on the way did not pass, and each fault went into
the flow or the project's scripts before the next. The first (commit
d1250a1) read the top's hold at +0.6 ps, failed the own scan and switch
checks on inverter pairs that repair put on ``test_mode`` and ``scan_en``, and
had moved the top's own scan pins. The second (commit e4075cb) failed
sign-off's hold at -3.0 ps in shift mode at FF. The third (commit e4075cb
with 10 ps of routed hold margin) passed sign-off at both levels and failed
the switch check at TT on one limit that the simulator rounds up
(*Area recovery 01*, and the commits that follow e4075cb).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adare_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed

Each level was then run again with ``signoff run --release``, each into a
folder of its own, and both passed.

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

.. code-block:: text

   PASS scan shift: 20 chains flushed over 883 cycles
   PASS flat timing: 12 items; worst hold_slack_ps 0.2 (shift_FF), setup_slack_ps 42.3 (compute_SS)
   PASS clock skew and insertion: 57 items; worst capture_skew_ps 73.8 (capture_SS), ch_insertion_ps 335.2 (compute_SS), eng_skew_ps 83.8 (compute_SS)
   PASS switch: 50 switches, shortest eng_clk phase 465.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 2415 violations at SS, every one allowed
   PASS switch timing: 2164 violations at TT, every one allowed
   PASS switch timing: 579 violations at FF, every one allowed
   PASS SLVT share 0.00% of 99567 cells over every copy (limit 28%)
   PASS utilization and channels
   8 passed, 0 failed
   VDD worst_drop_mv 7.63 drop_pct 1.09 at ch_clk_root_1_b (249.4260, 61.2900), fed over 26 pin shapes on M7
   VSS worst_drop_mv 7.78 drop_pct 1.11 at ch_clk_root_a (249.6420, 61.0200), fed over 26 pin shapes on M7

==============================  ============================  ============================  ===================
Figure                          release-1.0                   release-1.1                   Limit
==============================  ============================  ============================  ===================
setup, worst mode, SS           lane +34.0 ps, top +71.6 ps   lane +48.0 ps, top +67.8 ps   0
hold, worst mode, FF            lane +7.6 ps, top +8.1 ps     lane +6.8 ps, top +1.4 ps     0
flat setup and hold             +29.0 ps, +7.9 ps             +42.3 ps, +0.2 ps             0
capture skew, SS                61.4 ps                       73.8 ps                       80 ps
``eng_clk`` skew, SS            79.6 ps                       83.8 ps                       100 ps
``ch_clk`` insertion, SS        333.6 ps                      335.2 ps                      350 ps
``sys_clk`` insertion, SS       317.8 ps                      321.7 ps                      350 ps
shortest ``eng_clk`` phase      464, 462, 458 ps              465, 465, 463 ps              450 ps
static IR drop                  lane 0.22%, top 1.00%         lane 0.25%, top 1.03%         1%, 2%
top setup rebuffers, hold       4,703 and 3,261 cells         85 and 1,233 cells            3,982 cells
cells                           (636.3 um2)                   (105.5 um2)                   and 318 um2
lane setup rebuffers, hold      699 and 489 cells             248 and 221 cells
cells
top utilization, placed and     52.3%, 56.2%                  48.8%, 50.7%                  at most 52.0% and
routed                                                                                      54.0%
lane utilization, placed and    62.0%, 64.6%                  60.0%, 63.7%                  60% reported
routed
top cell area at sign-off       2,253.6 um2                   1,681.7 um2
synthesized cells               lane 10,030, top 8,578        lane 10,030, top 8,578        20,000 each
==============================  ============================  ============================  ===================

The switch check's classes on the release-1.1 layouts, by window (start-up,
within 10 ns of a select edge, elsewhere):

======  ==========================================  ==============================  ================================
Corner  Start-up                                    Around a switch                 Elsewhere
======  ==========================================  ==============================  ================================
SS      power-up 2,137, ``scan_en`` step 212,       deselected 10, synchronizer 12  deselected 11, synchronizer 10,
        deselected 17                                                               bench force 6
TT      power-up 1,581, ``scan_en`` step 493,       deselected 26, synchronizer 1   deselected 61
        deselected 2
FF      power-up 452, ``scan_en`` step 52           deselected 20                   deselected 55
======  ==========================================  ==============================  ================================

No violation fell outside these classes, and none was a pulse-width check.

Power at TT, by level and class, in mW (sign-off's power runs of the
workload in compute mode):

=======================  ===========  ===========  ===========  ===========
Class                    lane 1.0     lane 1.1     top 1.0      top 1.1
=======================  ===========  ===========  ===========  ===========
internal                 3.675        3.641        54.739       54.410
switching                3.154        3.249        2.842        2.567
leakage                  0.013        0.012        1.312        1.304
clock                    0.852        0.921        2.674        2.559
sequential               2.086        2.074        2.342        2.402
combinational            3.904        3.908        1.566        1.008
macros (lanes, SRAMs)    0            0            126.045      126.534
total                    6.842        6.903        132.627      132.503
=======================  ===========  ===========  ===========  ===========

The top's macro power counts each lane at its own run's power, so the lanes'
0.06 mW more each shows there. The top's own cells draw 5.97 mW against
6.58 mW in 1.0. With the SRAMs at the plan's 19 mW alone, the project's
drop estimate on the routed top reads 1.09% on VDD and 1.11% on VSS, at the
``ch_clk`` root pair, and 1.22% and 1.24% at sign-off's powers (``make
ir-routed-top``), where release 1.0's layout read 0.85% and 0.97%, and
1.21% and 1.24% (*Power 01*). The worst point at the plan's powers moved
from the accumulator macros' clock buffers to the new ``ch_clk`` pair, whose
drop does not depend on the SRAMs' power.

CI (``bash .ci/run`` on a clean clone of commit 68d0a4c, with an empty home
folder) passed 10 of 10 steps in about 7 minutes.

Hand-off
--------

``make handoff`` wrote 32 files into ``build/handoff/`` and a
manifest that names commit 68d0a4c and lists ``runs/signoff.csv`` as changed
since it, which the ``--record`` runs rewrote with release 1.1's figures.
The top's views were written at the slow, typical and fast corners in
sessions of their own.

Not judged
----------

The top's DRC deck ran on 73 of the die's 364 windows and left 36,730
markers in 15 rules that stock blocks break too, the lane's 10,027 in nine.
ASAP7 has no LVS deck, so the GDS's metal was traced to the cells' pins. The
switch check allows the classes that *Switch checks 01* gives, with two
changes since that record: a check on D of the two registers that the bench
forces is classed apart, and a reported limit matches an SDF check within
1 ps. Eight mutant survivors of the review draws stand as weaknesses (*Top
mutants 02*). The flat hold of +0.2 ps and the top's +1.4 ps are small
because the routed repair aims only 10 ps above the flow's own figures,
which read the ``sys_clk`` trunk faster than sign-off does.
