ECO revision 01: ID revision 3 by tie moves alone, on the new base
==================================================================

Release 2.0 takes ID bits 15:0, the revision, from one kept tie cell a bit
(``u_regs.u_revision``). This run rehearsed a revision change as the ECO
``eco/revision3``, which sets ``ID_VALUE`` to 0xADA30003 in a scratch copy
of the RTL. The copy is never released, and the bench is left as it is.

The base is a routed top and lane as the flow builds them from ``rtl/``
today, not the final release layout, in ``/var/cache/adare/b-rev3/base``
(top final DEF SHA-256 ``9be1bf9ded57138a...``). It carries revision 2, so
bit 1 is a ``TIEHIx1_ASAP7_75t_L`` and the other fifteen bits are
``TIELOx1_ASAP7_75t_L``. Every step ran with four threads::

   make THREADS=4 eco-top ECO=revision3 ECO_BASE=/var/cache/adare/b-rev3/base
   make THREADS=4 eco-tie-bad ECO=revision3 ECO_BASE=/var/cache/adare/b-rev3/base
   make THREADS=4 eco-xor-bad ECO=revision3 ECO_BASE=/var/cache/adare/b-rev3/base
   make THREADS=4 signoff-eco-top ECO=revision3 ECO_BASE=/var/cache/adare/b-rev3/base \
     ECO_SIGNOFF_FLAGS="--only frozen,equiv,drc" ECO_SIGNOFF_DIR=build/eco/revision3/signoff_frozen_equiv_drc

The builder, the route script and the ECO folder were those of commits
38570e8, ef80f8f and 17b96f1. At commit 677af48 ``make eco-top`` found the
layout up to date, and the synthesis gave the same netlist byte for byte.

Patch
-----

The patched RTL was synthesized as the top is (``ECO_SYNTHESIS := top``),
to 8,668 cells against the base synthesis's 8,666. Synthesis maps the
whole top anew, and 909 endpoints differ from both base netlists by
structure, 652 of them in ``u_capture``, 99 in ``u_regs`` and the rest in
other modules. The solver proved all 909 equal:

.. code-block:: text

   endpoints
     same cone as the base              3270
     same cone as the base synthesis    324
     proved equal                       909
     changed                            0

The only tie whose master flips is bit 0. Its loads went to the net of
bit 1, the one tie-high among the revision ties, 6.8 um from them:

.. list-table::
   :header-rows: 1

   * - Tie
     - Base, changed
     - Pin moved
     - Old net
     - New net
   * - ``u_regs.u_revision.g_bit[0].g_tie.u_tie``
     - ``TIELOx1``, ``TIEHIx1``
     - ``_15653_/B2``
     - ``_09197_``, of bit 0's tie
     - ``_09207_``, of bit 1's tie
   * -
     -
     - ``_15653_/B3``
     - ``net4004``, of ``_15653__4004``
     - ``_09207_``

``_15653_`` is an ``AO332x1`` in the cone of ``u_regs.reg_rdata[0]``. In
the base synthesis both its B2 and B3 read bit 0's tie. Layout repair gave
B3 a tie of its own, ``_15653__4004`` (``SOURCE TIMING`` in the DEF), so
the routed base shows only B2 on ``_09197_``. Had B3 stayed on its low tie,
the AND of the B group would still read 0, and the builder therefore moves
a synthesized load that now reads such a copy with the others. Both ties
stay in place with no load on their nets. The patch file holds the two
moves and nothing else::

   connect	_15653_	B2	_09207_
   connect	_15653_	B3	_09207_

.. code-block:: text

   tie moves: the patched base equals the changed netlist by proof at all 1 endpoints they reach
   PASS eco patch: 0 targets, 0 cells on spares (0 flops), 2 pins moved between ties, 0 targets and 1 endpoints of the tie moves proved, 4503 endpoints agree in simulation

The endpoint is ``u_regs.reg_rdata[0]/D``. No spare was used, and the
base's 179 spares stay free.

Refused inputs
~~~~~~~~~~~~~~

``eco-tie-bad`` redirected the two moves onto ``_09221_``, the net of bit
2's tie-low, and the proof refused it. It then gave the builder a copy of
the base netlist with bit 1's tie turned low, which leaves no tie-high
among the revision ties, and the step stopped:

.. code-block:: text

   FAIL eco: the patched base differs from the changed netlist by proof at 1 of 1 endpoints that the tie moves reach, such as u_regs.reg_rdata\[0\]$_DFFE_PP_/D
   FAIL eco: u_regs.u_revision.g_bit\[0\].g_tie.u_tie turns from TIELO to TIEHI, and the base has no TIEHI cell among u_regs.u_revision.* whose net could take its loads

The patch file itself passed ``--verify`` by the same proof. ``eco-xor-bad``
refused a DEF with one wire of an untouched net taken off and a GDS with
one box more on M7.

Layout
------

The first layout did not route. The kept pin nearest the new pins of
``_09207_`` is ``_15663_/B1``, and the router found no access to it among
the held wires, which stopped its check before the route. No fault report
was written, so the stage never tried the net's other kept pin. The
scratch route now names every routed net as a fault when the router stops
(commit ef80f8f), and the second layout routed as follows:

.. list-table::
   :header-rows: 1

   * - Layers
     - Round
     - Anchor pin
     - Result
   * - M2 to M3
     - 1
     - ``_15663_/B1``
     - no access point, stopped
   * - M2 to M3
     - 2, 3
     - bit 1's tie, ``H``
     - 8 new markers on M2 and M3
   * - M2 to M4
     - 1
     - ``_15663_/B1``
     - no access point, stopped
   * - M2 to M4
     - 2
     - bit 1's tie, ``H``
     - clean

.. code-block:: text

   PASS eco wires: 3 touched nets keep their kept wires and join their pins, the other 12696 nets keep all theirs
   PASS gds xor: 40 layers compared, 10 differ, as the report gives: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wires removed, added
     - Layers changed
   * - ``_09197_``
     - bit 0's tie, with no load
     - 38, 0
     - V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   * - ``_09207_``
     - bit 1's tie, ``_15663_/B1``, ``_15653_/B2`` and ``B3``
     - 0, 43
     - V1 M2 V2 M3 V3 M4
   * - ``net4004``
     - ``_15653__4004``, with no load
     - 12, 0
     - V1 M2 V2 M3 V3 M4

M1, V6 and M7 are unchanged. V4, M5, V5 and M6 differ only where wires
were taken out, since the base routed bit 0's tie net up to M6 on its way
from the west band to ``_15653_``. The XOR of the two GDS files:

.. code-block:: text

   layer          gds  polygons   area (um2)
   V1            21/0         5     0.001620
   M2            20/0         7     0.031050
   V2            25/0         8     0.002592
   M3            30/0        13     0.173574
   V3            35/0        18     0.007776
   M4            40/0        12     0.323472
   V4            45/0         6     0.003456
   M5            50/0         4     0.063408
   V5            55/0         2     0.001536
   M6            60/0         1     0.026048

Timing by the flow's extraction, in ps:

.. code-block:: text

   mode              setup SS           hold SS           hold FF
                  base     ECO       base     ECO       base     ECO
   compute      13.1     12.9     22.1     22.1      8.0      8.0
   capture      13.1     12.9     22.1     22.1      8.0      8.0
   shift       221.6    221.6     22.1     22.1      8.0      8.0

``u_regs.reg_rdata[0]/D`` keeps its setup slack in every scene (602.2 ps
at SS) and loses at most 0.2 ps of hold.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 38 s
   PASS  frozen       3 of 3 items passed, 49 s
   PASS  drc          3 of 3 items passed, 629 s
   SIGNOFF PARTIAL adare_wpc_eco-revision3 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``equiv`` proved all 2,111 registers' next states, 64 outputs and 2,254
macro inputs equal to the changed synthesis, with ``scan_en`` at 0.
``frozen`` found no cell added, removed, resized or moved and 3 nets
rerouted. ``drc`` ran the deck on 73 of the die's 364 windows, which
include the rows of the change, and found no violation beyond the 15 rules
that stock blocks break.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis of the patched RTL
     - 3 s
   * - patch, with 910 proofs
     - 10 s
   * - layout, five scratch sessions and the reconnection
     - 2 min 40 s
   * - timing, GDS, XOR and views
     - 4 min 15 s
   * - ``eco-tie-bad``
     - 12 s
   * - ``eco-xor-bad``
     - 1 min 55 s
   * - sign-off of ``frozen``, ``equiv`` and ``drc``
     - 10 min 33 s

On the release base
-------------------

``make rehearse-revision`` ran the same ECO on release 2.0's routed top
(release-2.0, the clean build of commit b77ee88, from commit 7b13c55), and
signed off slack as well, because the moved bit makes live a read-select
arc that the base's constant left untimed. The builder chose the same move:

.. code-block:: text

   connect  _15653_  B2  _09207_
   connect  _15653_  B3  _09207_

=============  ===========================================  ==================
Net            Change                                       Layers
=============  ===========================================  ==================
``_09197_``    bit 0's tie, loses ``_15653_/B2``, 11 wires  V1 M2 V2 M3 V3 M4
``net4006``    repair's copy, loses ``_15653_/B3``, 3 wires V1 M2
``_09207_``    bit 1's tie, gains both pins, 30 wires       V1 M2 V2 M3
=============  ===========================================  ==================

.. code-block:: text

   PASS gds xor: 40 layers compared, 6 differ, as the report gives: V1 M2 V2 M3 V3 M4
   PASS  frozen       3 of 3 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  slack        69 of 69 items passed, 136 s
   PASS  drc          3 of 3 items passed, 611 s

On this base bit 0's tie net stayed below M5, so M1 and V4 to M7 are
unchanged, and the changed endpoint ``u_regs.reg_rdata[0]/D`` keeps its
slack to 0.1 ps in every scene (setup +623.1 ps at SS, hold +14.0 ps in
shift at FF). The worst slacks of the top are unchanged.

Not run
-------

The bench was not run, since ``tb/`` expects revision 2 and the patch
leaves it as it is. Sign-off ran only ``frozen``, ``equiv`` and ``drc``,
so ``rtl``, ``structure`` (which may judge the two tie nets left with no
load), ``routing``, ``lvs``, ``slack``, ``electrical`` and the rest are
unchecked, and no row was recorded. The project's own checks did not run on
this layout. ``eco-bad`` stopped at its second case, which redirects a
spare of the patch and finds none here. The final release base will be
rebuilt from the same scripts, and ``make eco-top ECO=revision3`` reruns
the rehearsal on whatever base ``build/`` holds.

On the derivative adare_wpc_sq
------------------------------

The same ECO was rehearsed on the routed derivative ``adare_wpc_sq`` (final
DEF SHA-256 ``be7e49b2d287c79d...``), in a working build that also held
release 3.0's routed lane and top (``20f5b765c52efa56...`` and
``cbe002231ca3933d...``). The ECO rules now name the layout by
``TOP_NAME`` and write the derivative's ECOs under
``build/eco/adare_wpc_sq``. At commit b6f5445 the derivative was taken
through the rehearsal first, and then ``adare_wpc`` in the same build::

   make TOP_NAME=adare_wpc_sq TOP_THREADS=3 TOP_SIGNOFF_JOBS=3 rehearse-revision
   make TOP_NAME=adare_wpc_sq TOP_THREADS=3 ECO=revision3 eco-xor-bad
   make TOP_THREADS=3 TOP_SIGNOFF_JOBS=3 rehearse-revision

Both tops have the same synthesized netlist, and the patched RTL gave the
same ``changed.v`` for both. The builder chose the same move on the
derivative, bit 0's loads onto bit 1's tie-high 4.8 um away, with B3 taken
off repair's copy of the tie (``_15664__4312``). No spare was used, and
the derivative's 160 spares stay free::

   PASS eco patch: 0 targets, 0 cells on spares (0 flops), 2 pins moved between ties, 0 targets and 1 endpoints of the tie moves proved, 4503 endpoints agree in simulation

The first try on M2 to M3 stopped before the route, because the router
found no access to ``_15673_/B1``, the kept pin nearest the new pins
(``DRT-0073``). The second round took bit 1's tie as the anchor and routed
clean on M2 to M3. On ``adare_wpc`` the first round left 3 new markers and
the second routed clean on M2 to M3 as well.

=============  ================================================  =============================
Net            Change on adare_wpc_sq                            Layers
=============  ================================================  =============================
``_09201_``    bit 0's tie, loses ``_15664_/B2``, 23 wires       V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
``net4312``    repair's copy, loses ``_15664_/B3``, 11 wires     V1 M2 V2 M3
``_09210_``    bit 1's tie, gains both pins, 33 wires            V1 M2 V2 M3
=============  ================================================  =============================

.. code-block:: text

   PASS eco wires: 3 touched nets keep their kept wires and join their pins, the other 13021 nets keep all theirs
   PASS gds xor: 40 layers compared, 10 differ, as the report gives: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   PASS  frozen       3 of 3 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  slack        90 of 90 items passed, 253 s
   PASS  drc          3 of 3 items passed, 1113 s
   SIGNOFF PARTIAL adare_wpc_sq_eco-revision3 (not signed off): 4 passed; ...

V4 to M6 differ only where wires were taken out, since the derivative's
base routed bit 0's tie net up to M6. The new branches stay on M3 and
below. ``u_regs.reg_rdata[0]/D`` keeps its slack in every scene (setup
+607.1 ps at SS, hold +51.0 ps at FF), and the flow's worst slacks move by
0.1 ps at most. ``eco-tie-bad`` refused both of its inputs, and
``eco-xor-bad`` refused the DEF with a wire taken off ``_00001_`` and the
GDS with one more box on M7.

.. list-table::
   :header-rows: 1

   * - Result
     - adare_wpc
     - adare_wpc_sq
   * - spares used
     - 0 of 184
     - 0 of 160
   * - endpoints proved equal by the builder
     - 857
     - 854
   * - new branches
     - M2 to M3, round 2
     - M2 to M3, round 2
   * - layers changed
     - V1 to M4
     - V1 to M6
   * - sign-off setup, hold slack (ps)
     - +18.7, +2.4
     - +25.2, +0.4
   * - DRC windows run
     - 73 of 364
     - 76 of 380
   * - wall time of ``rehearse-revision``
     - 22 min 52 s
     - 24 min 10 s

The rerun on ``adare_wpc`` passed as in release 3.0, with the same three
nets on V1 to M4::

   PASS gds xor: 40 layers compared, 6 differ, as the report gives: V1 M2 V2 M3 V3 M4
   SIGNOFF PARTIAL adare_wpc_eco-revision3 (not signed off): 4 passed; ...

Not checked
~~~~~~~~~~~

As on ``adare_wpc``, the bench was not run, because it expects revision 2,
and only ``frozen``, ``equiv``, ``drc`` and ``slack`` were signed off. The
rest of sign-off, the project's own checks and ``eco-bad`` did not run on
either ECO, and no row was recorded in ``runs/signoff.csv``. The
derivative's own sign-off of its base was not run in this build, so its
slack before the ECO was measured by the flow's extraction alone. The DRC deck ran
on a fifth of the die's windows. The derivative's views and parasitics
were written but nothing reads them yet.
