Lane power 01: the lane's power by cause, and the accumulator's high part
==========================================================================

Release 1.3's lane reads 6.94 mW in sign-off's power run, against a goal of
at most 7.0 mW for release 2.0. This run takes that power apart by unit and
class, tries three RTL cuts on lanes routed from ``rtl/`` by this branch's
flow (``make LANE_SOURCE=rtl route-lane gds-lane``), and keeps one of them.
Every power figure is sign-off's power run (``signoff run --only power``)
on a routed lane, on the lane testbench's ``+test=workload +seed=8`` at the
compute period of 0.941 ns and TT. Timing is sign-off's slack and electrical
checks (``--only slack,electrical``).

Workload
--------

The workload configures the four regressors in derivative mode with random
weight tables, then sends 200 passes of 64 words back to back. ``bc_valid``
is high in 99.7% of the run, every valid word belongs to a pass, and the
samples lie within +/-2048. ``res_sel`` takes a new random value in every
cycle, and ``res_done`` pulses once in 64. After the configuration
``cfg_valid`` stays low while ``cfg_addr`` and ``cfg_wdata`` change in every
cycle. The annotation gives these duties:

.. code-block:: text

   set "::so::activity(bc_valid)" {330823 0.997312}
   set "::so::activity(cfg_valid)" {330823 0.001714}
   set "::so::activity(res_done)" {3.30823e+07 0.0155818}

Where the power goes
--------------------

The baseline is release 1.3's lane rebuilt on this branch. Its final DEF has
release 1.2's SHA-256 (``f3c769fc...``), both from ``base/`` and from
``rtl/``, and its power run repeats release 1.3's figures exactly. The
breakdown below comes from a quick attribution of sign-off's per-instance
power (``power/instances.tsv``), which was not committed. A register counts
under its RTL name, a clock gate under the registers behind it, and a logic
cell in equal shares under the register groups whose inputs its fan-out cone
reaches. Its column totals equal sign-off's classes.

===================================  ======  ==========  =============  =====
Unit (seed 1, mW)                    Clock   Sequential  Combinational  Total
===================================  ======  ==========  =============  =====
products, with the multipliers       0.178   0.941       2.689          3.806
accumulators                         0.083   0.290       0.513          0.885
weights, with the weight select      0.075   0.313       0.448          0.837
clock tree                           0.477                              0.477
``samples``                          0.040   0.162       0.021          0.223
``bc_data_q``                        0.025   0.143       0.044          0.213
``pattern_state``                    0.018   0.072       0.049          0.139
``res_data_q`` and ``res_sel_q``             0.085       0.055          0.140
hold registers                       0.008   0.032       0.017          0.057
configuration registers              0.021   0.015       0.025          0.063
ports and logic that reach no flop                       0.044          0.044
other control flops                  0.007   0.018                      0.025
spare flops                                  0.018                      0.018
whole lane                           0.931   2.099       3.907          6.938
===================================  ======  ==========  =============  =====

Almost all of this is the datapath doing its work. Nearly every clock gate
of the datapath opens in 99.7% of cycles, and the bits behind it change in
about half of them. A clocked flop whose data holds still costs about
1.3 uW, and an open clock gate with its ten or so flops about 5 uW against
0.4 uW shut.

================================  ========  ================  ===============
Register (per bit, per cycle)     Changes   Clock opens       Gate
================================  ========  ================  ===============
``bc_data_q``, ``samples``        0.50      0.997             ``bc_valid``,
                                                              ``word_accept``
``weight``                        0.46      0.997             ``word_accept``
``product``                       0.49      0.997             ``stage1_valid``
accumulator bits 0 to 17          0.50      0.997             ``stage2_valid``
accumulator bits 18 to 20         0.37 to   0.997             ``stage2_valid``
                                  0.11
accumulator bits 21 to 39         0.07      0.997             ``stage2_valid``
hold registers                    0.008     0.016             hold load
``res_data_q``                    0.38      1.0               none
================================  ========  ================  ===============

Candidates
----------

The accumulator's bits above the sum of products copy the sign of the
running sum, which changes in about 7% of words, but their gate opens with
every word. That is cut A.

``res_data_q`` loads ``hold[res_sel_q]`` in every cycle. Its value changes
in 75% of cycles here, because ``res_sel`` is random in every cycle, so an
enable can stop its clock in the other 25% at most. That is cut B.

``bc_data_q`` loads on every ``bc_valid``, while ``samples`` reads only the
words that the framing accepts. In the workload every valid word is
accepted, and the top's broadcast raises ``lane_bc_valid`` only during its
own reads, so a cut can save nothing here. It was built and measured all the
same, as cut C.

No cut was made for the multipliers' operands. ``weight`` and ``samples``
load only on ``word_accept``, and ``product_enable`` (``stage1_valid``) is
``word_accept`` one edge later, so the multipliers' inputs never change while
``product_enable`` is low. In the same way ``pattern_state`` loads only on
``word_accept``, the products only on ``stage1_valid`` and the accumulators
only on ``stage2_valid``, so no operand or accumulator loads outside a pass.
The eleven single-bit control flops that no gate covers (the stage flags,
``pass_active``, ``bc_valid_q``, ``reset_n`` and ``res_done_q``) and the
flags that load with ``bc_data_q`` take 0.025 mW together. A clock gate
over a few of them, with the comparators that its enable needs, costs about
what it saves. The 18 spare flops are clocked for later fixes in metal and
were left as they are.

Cuts
----

Cut A (``adare_regressor``). The sum of four products is 26 bits
(``PRODUCT_BITS`` + 2), and the accumulator's high 14 bits only ever move by
the carry or borrow out of the low 26. The add is split into a 28-bit low
sum, whose top two bits are the step of the high part (-1, 0 or +1), and a
14-bit add of that step. The high part loads only when the step is nonzero
or at the first word of a pass (``sum_clear``), which its clock gates' enables
show in 7.7% of cycles of the workload. When neither holds the step
is 0 and the high part's next value equals its present one, so every
register takes the same value in every cycle as before, from any state.
A proof with Yosys (``equiv_make``, ``equiv_simple`` and ``equiv_induct -seq
2`` on release 1.3's regressor against the new one) proved all 463
compare points, and failed on a copy without ``sum_clear`` in the enable
with 14 unproven.

Cut B (``adare_lane``). ``res_data_q`` loads when ``res_sel_changed`` (a new
flop, ``res_sel != res_sel_q`` one edge late), ``res_done_q`` (a hold load
at the previous edge) or reset is present. Outside those cycles neither
``res_sel_q`` nor the hold registers changed, so ``hold[res_sel_q]`` is what
the register already holds. The reset term makes the register agree with
``hold[res_sel_q]`` from the first reset cycle on. Before any reset it can
differ from the old RTL until one of those events, and the bench and gate
simulation judge outputs only after reset. The lane-level proof (as for A,
2,270 compare points) passed, and failed without ``res_done_q`` in the
enable with 40 unproven.

Cut C (``adare_lane``). ``bc_data_q`` loads only a word that the framing
takes at the next edge, ``bc_valid && (bc_start || pass_active_next)``,
with ``pass_active`` loaded from that next value. The proof was made with
``bc_data_q`` unmatched between the two designs (2,206 compare points), and
failed on a copy that took ``pass_active`` in place of its next value.

Results
-------

The clock tree changes from layout to layout far more than any cut. Between
seeds 1 and 2 of the same RTL the tree builder used 24 to 35 ``BUFx12f``,
and the clock class moved by up to 0.10 mW, while the products' logic moved
by up to 0.04 mW with placement alone. Each configuration was therefore
routed with the flow's seed (``LANE_SEED`` 1) and with seed 2, and each cut
is judged by its own units as well as the total. B and C are on top of A.
The runs are lane-power-01-base, -a, -ab and -ac at seed 1, the same names
with -s2 at seed 2, and lane-power-01-a-signoff for the whole run below.

=============  ====  =====  ========  =========  =======  =====  ==========  =============
Lane           Seed  Total  Internal  Switching  Leakage  Clock  Sequential  Combinational
=============  ====  =====  ========  =========  =======  =====  ==========  =============
release 1.3    1     6.938  3.657     3.269      0.012    0.931  2.099       3.907
release 1.3    2     7.016  3.725     3.279      0.012    1.001  2.104       3.911
A              1     6.844  3.631     3.201      0.012    0.992  2.030       3.822
A              2     6.817  3.569     3.236      0.012    0.911  2.060       3.846
A and B        1     6.758  3.578     3.168      0.012    0.895  2.022       3.841
A and B        2     6.880  3.624     3.243      0.012    0.976  2.044       3.859
A and C        1     6.875  3.646     3.217      0.012    1.020  2.038       3.818
A and C        2     6.840  3.644     3.184      0.012    0.991  2.012       3.838
=============  ====  =====  ========  =========  =======  =====  ==========  =============

All in mW. The units that each cut touches, by the same attribution:

=============  ====  ============  =================  ===============  ==========
Lane           Seed  Accumulators  ``res_data_q``     ``bc_data_q``    Clock tree
                                   path               path
=============  ====  ============  =================  ===============  ==========
release 1.3    1     0.885         0.140              0.214            0.477
release 1.3    2     0.912         0.137              0.214            0.541
A              1     0.787         0.137              0.216            0.547
A              2     0.777         0.135              0.214            0.477
A and B        1     0.818         0.145              0.218            0.447
A and B        2     0.768         0.145              0.216            0.525
A and C        1     0.777         0.133              0.217            0.576
A and C        2     0.765         0.137              0.216            0.545
=============  ====  ============  =================  ===============  ==========

A saves 0.10 and 0.14 mW in the accumulators, most of it in the 56 high
flops (0.062 mW of sequential power at seed 1) and the rest in their clock
gates and the adder logic above bit 25. The lane's total fell by 0.094 and
0.199 mW, the tree's spread included, so A is kept. B adds 0.008 and
0.010 mW to its own path against A, because its four new clock gates open in
75% of cycles and take what the flops save. C adds 0.001 and 0.002 mW and
saves nothing in this workload. Both were taken out. The totals with them
move only with the tree.

Timing at seed 1, compute mode:

=============  ============  ===========  ================  ===========================
Lane           Setup SS      Hold FF      Cell area         Worst setup path
               (ps)          (ps)         routed (um2)
=============  ============  ===========  ================  ===========================
release 1.3    +44.9         +6.9         1,716.2           ``weight[9]`` to
                                                            ``product[46]``, regressor 2
A              +32.7         +6.1         1,695.0           ``weight[17]`` to
                                                            ``product[70]``, regressor 2
A and B        +31.8         +7.3         1,692.8
A and C        +35.1         +7.1         1,696.5
=============  ============  ===========  ================  ===========================

Every slack and electrical item passed. The worst setup path stays in the
multiply stage. The flow's own routed setup slack at SS read +39.1 and
+29.3 ps for release 1.3 at seeds 1 and 2, and +27.5 and +35.8 ps for A, so
the 12 ps lost at seed 1 follows the placement rather than the cut. The
high part's eight clock-gate enables, the new late paths, have +130 ps at
SS on sign-off's extraction (read with OpenSTA in openroad). Synthesis
gives 9,985 cells and 1,469.0 um2 against 10,030 and 1,472.1, the floorplan
keeps the 53.568 x 54.000 um outline and the pins, and utilization at the
floorplan is 59.6% against 59.7%.

The first build from ``rtl/`` stopped at fill. The tree stage's repair left
one clock gate of the high part as synthesis's RVT cell, and the lane's fill
list had LVT fillers only. RVT fillers now join the list, as at the top,
and the base lane's final DEF keeps its SHA-256 with them.

Sign-off of the kept lane
-------------------------

A whole run on A's routed lane (seed 1) passed 27 checks and failed one:

.. code-block:: text

   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 49204, recorded as 50590 (within 1.01e+03)
   SIGNOFF FAIL adare_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The new layout has 2.7% less wire than release 1.3's, which
``runs/signoff.csv`` records. The figures were not recorded, because make
still builds release 1.3's lane from ``base/`` by default and that lane would
then fail the record check. The lane is not signed off until a release
builds it from ``rtl/`` and records its figures. Bench, coverage and mutants
passed on the new RTL in a run of their own, and so did gate simulation,
equivalence, the RTL match, power at 6.844 mW, static drop and DRC in the
whole run. The RTL match, as in release 1.3, rests on random cycles for 476
of 4,952 compare points in the accumulators (472 in release 1.3). The
flow's own equivalence check of the routed netlist against ``rtl/``
(``make LANE_SOURCE=rtl equiv-route-lane``) passed.

Mutants of the power enables
----------------------------

Tying A's enable high is mutant 22 of sign-off's default draw
(``'sum_clear || low_sum[LOW_BITS]' stuck at 1``). The mutants check proved
that it changes no output and replaced it, so no run of the bench catches
it. Gate simulation, equivalence and the RTL match cannot catch it either,
because they judge function, which the mutant keeps. Only the power figure
shows it. The lane without the cut read 6.938 mW at seed 1 and 7.016 mW at
seed 2, so the 7.0 mW goal fails on one of the two layouts and passes on the
other. The record check allows 2% of power (0.14 mW), more than the cut
saved at seed 1. No check catches its removal reliably. The same holds for
the mutants that would tie B's and C's enables high, by the arguments above,
and both cuts were taken out.

Not checked
-----------

- The top was not rebuilt with the new lane, and its power, timing views and
  flat timing with it were not run. The top's results unit holds ``res_sel``
  for nine cycles, where B would stop ``res_data_q``'s clock in most cycles.
  That was not measured.
- Sign-off's activity comes from a run without cell delays, so glitch power
  in the multipliers and adders is left out, before and after.
- Power was measured at TT only, and each configuration at two seeds. The
  clock tree's spread between layouts (up to 0.10 mW) is larger than A's
  effect on the total at seed 1.
- The clock tree's ``BUFx12f`` leaves, the largest part of the clock class,
  are set by the tree stage's buffer list and were not changed.
