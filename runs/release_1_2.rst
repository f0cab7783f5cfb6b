Release 1.2
===========

Release 1.2 was built by one ``make signoff`` and one ``make handoff`` from a
clean clone of commit 70c6c86, with ``build/`` an empty folder, on
2026-12-26 from 12:00 to 12:47::

   make -k THREADS=7 signoff LANE_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record
   make THREADS=7 handoff

``make signoff`` took 45 min 5 s on 7 threads, the lane's whole flow
included, while the ECO rehearsal's sign-off ran beside it; ``make handoff``
took 25 s. The final DEFs have the SHA-256 ``156f2e877fda4a5f...`` (top) and
``f3c769fca5389ad5...`` (lane). The RTL, constraints, outlines and pins are
those of releases 1.0 and 1.1. Both levels carry spare cells (*Spare cells
01*), the flow's routed timing reads parasitics extracted as sign-off
extracts them (*Correlation 01*), and ``ch_clk`` and ``sys_clk`` have the
root structure that *Spare cells 01* chose.

The same commit had been built once before with ``make signoff`` in the
developers' folder, and gave the same final DEFs byte for byte and GDS that
differ only in their time stamps. The ECO rehearsal ran on that build
(*ECO rehearsal 01*). Commit ad9b86b, which came between, changed only the
repair trace, which ``make signoff`` does not run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adare_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adare_wpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed

The clean clone stands where no locked limits are beside it, so ``lock``
does not apply there, and the ``--record`` runs write ``runs/signoff.csv``
rather than compare with it. With ``runs/signoff.csv`` committed (commit
419520d), each level was run again with ``signoff run --release`` from a
checkout of that commit beside the locked limits, with ``build/`` the clean
build's folder, each into a folder of its own, and both passed:

.. code-block:: text

   SIGNOFF PASS adare_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adare_wpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

.. code-block:: text

   PASS scan shift: 20 chains flushed over 883 cycles
   PASS flat timing: 12 items; worst hold_slack_ps 6.9 (compute_FF), setup_slack_ps 39.1 (compute_SS)
   PASS clock skew and insertion: 57 items; worst capture_skew_ps 78.1 (capture_SS), ch_insertion_ps 337 (compute_SS), ch_skew_ps 34 (compute_SS), eng_insertion_ps 396.5 (capture_SS), eng_skew_ps 71.2 (compute_SS), sys_insertion_ps 336 (compute_SS), sys_skew_ps 6.6 (compute_SS)
   PASS switch: 50 switches, shortest eng_clk phase 467.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 3162 violations at SS, every one allowed
   PASS switch: 50 switches, shortest eng_clk phase 462.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 1049 violations at TT, every one allowed
   PASS switch: 50 switches, shortest eng_clk phase 461.0 ps in the lanes (limit 450 ps)
   PASS switch timing: 105 violations at FF, every one allowed
   PASS SLVT share 0.00% of 99626 design cells over every copy, 1202 spare cells apart (limit 28%)
   PASS utilization and channels
   8 passed, 0 failed
   VDD worst_drop_mv 7.02 drop_pct 1.00 at clkbuf_leaf_2_eng_clk_acc_3 (232.6860, 65.6100), fed over 26 pin shapes on M7
   VSS worst_drop_mv 7.07 drop_pct 1.01 at clkbuf_leaf_2_eng_clk_acc_3 (232.6860, 65.8800), fed over 26 pin shapes on M7

The reset and latency checks passed as well (``make own-checks`` counts
eight scripts). The repair counts come from ``make trace-repairs`` on the
developers' build of the same commit, with the trace of commit ad9b86b.

==============================  ============================  ============================  ===================
Figure                          release-1.1                   release-1.2                   Limit
==============================  ============================  ============================  ===================
setup, worst mode, SS           lane +48.0 ps, top +67.8 ps   lane +44.9 ps, top +88.4 ps   0
hold, worst mode, FF            lane +6.8 ps, top +1.4 ps     lane +6.9 ps, top +4.9 ps     0, aimed at +3 ps
flat setup and hold             +42.3 ps, +0.2 ps             +39.1 ps, +6.9 ps             0, aimed at +3 ps
capture skew, SS                73.8 ps                       78.1 ps                       80 ps
``eng_clk`` skew, SS            83.8 ps                       71.2 ps                       100 ps
``eng_clk`` insertion, SS       385.6 ps                      396.5 ps                      595 ps
``ch_clk`` insertion, SS        335.2 ps                      337.0 ps                      350 ps
``sys_clk`` insertion, SS       321.7 ps                      336.0 ps                      350 ps
shortest ``eng_clk`` phase      465, 465, 463 ps              467, 462, 461 ps              450 ps
static IR drop                  lane 0.25%, top 1.03%         lane 0.25%, top 1.00%         1%, 2%
top setup rebuffers, hold       85 and 1,233 cells            230 and 1,215 cells           3,982 cells
cells                           (105.5 um2)                   (114.4 um2)                   and 318 um2
lane setup rebuffers, hold      248 and 221 cells             248 and 225 cells
cells
spare cells                     none                          lane 117 (1.17%), top 153     about 1 to 2%
                                                              (1.78%) of synthesized cells
top utilization, placed and     48.8%, 50.7%                  48.8%, 51.0% (50.8% without   at most 52.0% and
routed                                                        spares)                       54.0%
lane utilization, placed and    60.0%, 63.7%                  60.0%, 64.4% (63.8% without   60% reported
routed                                                        spares)
top cell area at sign-off       1,681.7 um2                   1,707.8 um2
lane cell area at sign-off      1,697.5 um2                   1,716.2 um2
synthesized cells               lane 10,030, top 8,578        lane 10,030, top 8,578        20,000 each
==============================  ============================  ============================  ===================

Placed utilization is measured on the placed database, before the clock
trees and the spares. With the trees, their repairs and the spares, the top
reads 50.6% (50.4% without spares) and the lane 64.3% (63.7%).

Flow against sign-off
---------------------

The flow's final report on the same layout, on the parasitics extracted as
sign-off extracts them (the ECO stage's report of its base,
``build/eco/rehearsal/base_reports``), against sign-off's worst slack (ps):

=======  ==================  ========  ======  ==========
Mode     Check               sign-off  flow    difference
=======  ==================  ========  ======  ==========
compute  setup SS            88.4      88.1    -0.3
compute  hold SS             15.6      15.5    -0.1
compute  hold FF             5.2       8.0     +2.8
capture  setup SS            107.1     107.2   +0.1
capture  hold SS             15.6      15.5    -0.1
capture  hold FF             5.2       8.0     +2.8
shift    setup SS            121.7     121.3   -0.4
shift    hold SS             15.6      15.5    -0.1
shift    hold FF             4.9       8.1     +3.2
=======  ==================  ========  ======  ==========

Setup at SS and hold at SS agree within 0.4 ps in every mode. Hold at FF
does not agree within 2 ps. In compute and capture, sign-off's worst ends
are the register-port inputs (``reg_wdata[22]`` into
``u_regs.request_wdata[22]``, +5.2 ps), whose budget counts from a
register clocked through the ``sys_clk`` root test mux, which sign-off's
timer reads later (*Correlation 01*). In shift mode sign-off's worst end is
``scan_in[9]`` into ``u_lane4`` (+4.9 ps), which the flow reads at
+11.3 ps: sign-off puts the port budget's reference register
(``u_capture.g_bank[3].u_acc_bank.forward_word[21]``) at 181.6 ps where
the flow's reference arrives at 185.2 ps, and the lane's clock pin at
195.1 ps where the flow has 192.4 ps, after the mux's test stage and
combining gate. The routed repair keeps 8 ps of hold for these
differences and the 3 ps aimed at, and sign-off read +4.9 ps.

Hand-off
--------

``make handoff`` wrote 32 files into ``build/handoff/`` and a manifest that
names commit 70c6c86 and lists ``runs/signoff.csv`` as changed since it,
which the ``--record`` runs rewrote with release 1.2's figures. CI (``bash
.ci/run`` on a clean clone of commit 70c6c86, with an empty home folder)
passed 11 of 11 steps.

Not judged
----------

The top's DRC deck ran on 73 of the die's 364 windows and left 36,016
markers in 15 rules that stock blocks break too, the lane's 10,074 in ten.
ASAP7 has no LVS deck, so the GDS's metal was traced to the cells' pins.
The switch check allows the classes that *Switch checks 01* gives. Eight
mutant survivors of the review draws stand as weaknesses (*Top mutants
02*). The project's own checks were not run on the ECO rehearsal's layout.
