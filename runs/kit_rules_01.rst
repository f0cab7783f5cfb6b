Kit rules 01
============

Release 4.1's GDS broke the kit's rules in two ways that sign-off's DRC did
not show: a V5 enclosure fault in ``adare_wpc_sq``, and M3 wires too close
to the short sides of the supply via stacks' M3 pads in both tops. This
record gives how each was found and measured, what was tried, and the
runs of release 4.2, which mends both. Every run named here is the
project's own unless it says sign-off.

Reproduction
------------

Sign-off's DRC on release 4.1's derivative (commit 1e3e1c9's layout, final
DEF ``0d8b362f...``) with another draw of windows::

   signoff run -j 2 signoff/adare_wpc_sq.toml -D design=designs/adare_wpc_sq.json \
     --only drc --seed 8 --out <folder>

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 374 s
           fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (189.85, 89.46) in adare_wpc; stock blocks have none
           note: the deck ran on 76 of the die's 380 windows; --seed draws others

Without ``--seed`` the deck reads other windows, and release 4.1's sign-off
passed. Sign-off reads a die of over 36 windows of 10 um on 36 of them or a
fifth, whichever is more: 76 of 380 on the derivative and 73 of 364 on
``adare_wpc``.

V5 enclosure
------------

The derivative's floorplan left a piece of rows 0.432 um wide (eight
sites, 258 rows) at x = 189.648 um, between the halo of the strip's east
accumulator macros and the core's east edge at 190.080 um. The grid
generator's channel repair fitted an M5 strap pair into it as two straps
24 nm wide at x = 189.852 and 189.900 um, as wide as their 24 x 288 nm V5
cuts, so each cut ended flush with its strap, where the rule asks 11 nm on
two opposite sides.

Fix (commit 8e402ad): row pieces narrower than an M5 strap pair with its
spacing on both sides, 2 x 0.12 + 3 x 0.072 = 0.456 um, are removed with
their endcaps after tap insertion (258 rows in the derivative, none in
``adare_wpc``), and the floorplan stops if any M5 supply strap is narrower
than 0.12 um. ``make check-power-grid-bad`` (on ``adare_wpc``'s floorplan)
and ``make check-power-grid-sq-bad`` (on the derivative's, in CI) give that
check a 24 nm strap and see it refuse; on release 4.2's build::

   1 M5 straps narrower than 0.12 um: VDD 0.024 um at (20.000, 20.000)

Gaps at short edges
-------------------

The kit's design rule manual sets, for M1 to M3, 25 nm between a short
edge (36 nm or less) and a long one (S.2), 27 nm between two edges of 24
to 36 nm (S.3), and 31 nm between two edges under 24 nm (S.4, S.5). The
flow's deck takes the spaces under each figure and then drops every one
that touches an edge of 36 nm or longer, so S.2 can never fire. The own
script ``scripts/short_gaps.py`` measures the four rules over the whole
die, flat, by projection between edges sorted by length (``make
check-short-gaps``; its bad case adds an M3 pad 21 nm beside a wire and
must see ``M3 M3.S.2 25 1 21.0``).

On release 4.1's GDS:

=============  ========  ============  ===================================
Level          M3.S.2    smallest      where
=============  ========  ============  ===================================
lane           0         --
adare_wpc      619       21.0 nm       first at (12.773, 58.860) um
adare_wpc_sq   456       21.0 nm       first at (1.973, 119.880) um
=============  ========  ============  ===================================

No other rule of the twelve had a gap. Each gap is a signal wire on the
next M3 track, 21 nm from a 34 nm side of the 90 x 34 nm M3 pad of a stack
from an M2 rail to an M5 strap. The router's LEF takes only edges under
25 nm as line ends and keeps 18 nm from the rest.

Three ways round it were built on the derivative, each judged by the own
script on the routed GDS:

=====  ==============================================  ===============================
Try    Change                                          Result
=====  ==============================================  ===============================
1      pads 38 nm tall, so that no side is short       14 M3.S.2 gaps of 24.0 nm, at
                                                       wire tips that end at a via on
                                                       the nearest M4 track; global
                                                       route's hold repair on
                                                       ``adare_wpc`` hit its buffer
                                                       limit (RSZ-0508)
2      one routing obstruction over each pad           3,629 violations at the pads,
                                                       the first a short on M3, that
                                                       the router left uncounted
                                                       (DRT-9916; 4,013 on
                                                       ``adare_wpc``)
3      a ring of M3 obstructions 7 nm wide, 18 nm      no gap on either top, kept
       from each pad
=====  ==============================================  ===============================

Try 3 (commit 8e402ad) drew the rings with the grid at the floorplan. The
clean build of the next commit (be99d6f) signed off all three levels, and
the own script read no gap, but ``adare_wpc`` failed two own scripts: the
rings had moved its global placement, and the tree builder gave the
capture input flops' tree one level more (latency 98 to 103 ps against 76
to 80 ps in the tree stage's log) and the accumulator side's too (145 to
152 ps against 123 to 140 ps). ``ch_clk`` insertion read 359.0 ps at SS,
over the 350 ps limit, capture skew 75.5 ps, and the return check saw a
hold check on the mux's ``ch_enable`` at TT and FF that none of its classes
allows. The rings concern the router alone, so commit 1bedcc2 draws them
at the start of global routing: ``adare_wpc``'s placement and tree stage
are again release 4.1's (the same COMPONENTS in the DEFs of global
placement, detailed placement and the tree stage). With its new placement
the derivative's routed stage then failed its log check (LPN-0062, hold
lost by 4.1 ps while 38 hold cells on the SRAMs' data pins were resized for
slew), so global routing now repairs slew after hold and hold once more;
one pin is left 5 ps over the slew limit at global route, against 38 up to
128 ps over.

Release 4.2
-----------

Release 4.2 is commit bc47f9e, built by ``make signoff`` from a clean
checkout (release-4.2, *Release 4.2*). Its final DEFs are ``f09e5fa8...``
(``adare_wpc``) and ``7ef6cd58...`` (``adare_wpc_sq``), and its lane is
release 3.0's. On its GDS:

- Sign-off passed on all three levels, DRC among them (73 of 364 windows
  on ``adare_wpc``, 76 of 380 on the derivative, in its default draw).
- The own script read no gap under any of the twelve rules on the lane,
  ``adare_wpc`` or the derivative (``make check-short-gaps``, one of the
  twelve own scripts that passed on each top).
- The derivative's floorplan log reads ``258 rows too narrow for an M5
  strap pair removed`` (``adare_wpc``'s: 0), and both floorplans passed
  their check that every M5 supply strap is 0.12 um wide or more.

Sign-off's DRC with other draws of windows, on the same GDS, each run as
``signoff run -j 2 signoff/TOP.toml -D design=... --only drc --seed N``
with an ``--out`` of its own, beside the clean build's own scripts:

=============  ======  =================  ============================
Level          Seed    Windows            Result
=============  ======  =================  ============================
adare_wpc      8       73 of 364          PASS, 3 of 3 items, 29 min
adare_wpc      1       73 of 364          PASS, 3 of 3 items, 26 min
adare_wpc      2       73 of 364          PASS, 3 of 3 items, 26 min
adare_wpc      3       73 of 364          PASS, 3 of 3 items, 25 min
adare_wpc_sq   8       76 of 380          PASS, 3 of 3 items, 32 min
adare_wpc_sq   1       76 of 380          PASS, 3 of 3 items, 28 min
adare_wpc_sq   2       76 of 380          PASS, 3 of 3 items, 28 min
adare_wpc_sq   3       76 of 380          PASS, 3 of 3 items, 29 min
=============  ======  =================  ============================

Seed 8 draws the windows that showed release 4.1's V5 fault. Each run
printed the note that nothing fails under the pending ``tool:`` row on
DRC. The draws may overlap one another and the default draw; how many
distinct windows they read together was not counted.

What is left
------------

No check reads every rule over the whole die. The four tip rules of M1 to
M3 are measured whole by the own script; every other rule is read by
sign-off in the windows of the draws above. The flow's deck, run whole by
KLayout on release 4.1's derivative, had not passed its front-end rules
after an hour and was stopped. The pending list holds a ``tool:`` row on
sign-off's DRC for both limits.

The return check's miss on commit be99d6f's ``adare_wpc`` was not traced:
at TT and FF a hold check on the mux's ``ch_enable`` (and at FF on
``ch_on``) met a returning ``ch_clk`` edge at 865.3 ns, in a ``sys_rst_n``
trial, 0.87 ns before the end of the clear that the bench reckons
(``sys_clk`` edge plus three periods), in no class that the check allows.
That layout had a tree one level deeper on the capture side; on release
4.2's layouts, whose trees are release 4.1's on ``adare_wpc``, the check
passes at every corner (*Release 4.2*).
