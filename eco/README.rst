ECOs
====

A late change to Adare-WPC is made as a metal-only ECO on a routed top,
``adare_wpc`` or its derivative ``adare_wpc_sq``, which share one netlist.
The frozen design's RTL, constraints and scripts stay as they
are, so that make still rebuilds its database, and the ECO is a script on
that database.
The gates that the change needs are taken from spare cells that the flow
places once the clock trees are built, and only metal and vias are changed.

Each ECO is a folder ``eco/NAME`` that holds one of three kinds of change.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reference netlist for sign-off
   * - ``netlist.toml``
     - edits of the base's synthesized netlist that keep its function
     - the base's own ``synth.v``
   * - ``rtl.patch``
     - a patch of ``rtl/`` and ``tb/``, applied to a copy and synthesized
     - the netlist synthesized from the patched copy
   * - ``rtl.toml``
     - the repository's own RTL: ``design`` names the design description
       (``design.json``), which is synthesized with the top's own settings
       into ``changed.v``, and ``reason`` says why
     - ``changed.v``, with that design description

``eco/revision3`` is a rehearsal on the new base of release 2.0, which is
laid out anew from ``rtl/``. Its patch sets ID revision 3 (0xADA30003) in
a scratch copy of the RTL that is never released, and the change is made
by tie moves alone (see Revision ties). ``RELEASE_ECO`` names no ECO.
``eco/rehearsal`` is a netlist edit: an inverter pair in front of the D
input of ``u_regs.irq_enable[3]``, which changes no function. Each
``[[insert]]`` of a ``netlist.toml`` names one input pin as
``INSTANCE/PIN`` and a chain of cells to put in front of it. Every input of
an inserted cell takes the net before it.

Spare cells
-----------

Spares stand in groups, each named by its region and index (``g0`` to
``g8`` in a lane, ``westN``, ``spineN``, ``eastN``, ``northN``, ``southN``
and ``focusN`` in ``adare_wpc``, and ``spineN``, ``eastN`` and ``focusN``
in ``adare_wpc_sq``). An instance is named ``spare_GROUP_KIND_N``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_L``
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``

Every input of a group's spares, flop D, SE and SI included, is tied to
``spare_GROUP_lo``, which ``spare_GROUP_tielo`` drives, and no output has a
net. A spare flop's clock pin sits on an ungated leaf of its domain's tree.
The kit has no multiplexer, so a 2-to-1 select is an ``ao22`` with an
``inv`` on the select.

Running an ECO
--------------

``make eco-top ECO=NAME`` builds the ECO of the top in
``build/eco/NAME/adare_wpc`` (``ECO`` defaults to ``RELEASE_ECO``), and ``make signoff-eco-top ECO=NAME`` signs it
off in ``build/eco/NAME/signoff``. The base is the routed top in ``build/``
unless ``ECO_BASE`` names another folder laid out as ``build/``, as in
``ECO_BASE=/var/cache/adare/base12``. Make reads the base as it stands and
never rebuilds it from these targets.

With ``TOP_NAME=adare_wpc_sq`` the same targets take the derivative's
routed top (``build/adare_wpc_sq``) as the base. Everything that such an
ECO writes goes under ``build/eco/adare_wpc_sq``, the layout in
``build/eco/adare_wpc_sq/NAME/adare_wpc_sq`` and the patched RTL, the
base's timing and the sign-off folders beside it, because these belong to
one layout and both tops can then be taken through the same ECO in one
build. The views and parasitics are named after the layout, as the
derivative's own are. ``make TOP_NAME=adare_wpc_sq rehearse-revision``
rehearses the revision on the derivative.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-netlist-top``
     - ``changed.v``, the netlist of the changed design
   * - ``eco-patch-top``
     - ``patch.tsv`` for the layout, ``patch.txt`` for the reader,
       ``endpoints.txt``
   * - ``eco-layout-top``
     - ``final.odb``, ``final.def`` and ``final.v``
   * - ``eco-report-top``
     - ``eco_report.txt``
   * - ``eco-views-top``
     - ``views/`` (abstract, Liberty at SS, TT and FF) and ``parasitics/``
       (SPEF and netlist at each corner)
   * - ``eco-xor-top``
     - ``gds_xor.txt``, the XOR of the ECO's GDS with the base's
   * - ``eco-top``
     - all of the above and ``final.gds``
   * - ``signoff-eco-top``
     - ``signoff.txt``, with the verdict line
   * - ``eco-bad``
     - two inputs that the patch builder must refuse, for a patch that
       takes spares
   * - ``eco-tie-bad``
     - two inputs that the tie moves must refuse, for a patch that moves
       ties
   * - ``eco-xor-bad``
     - a DEF and a GDS that the wiring check and the XOR must refuse

Patch
-----

``scripts/eco_patch.py`` compares every register input but clock and scan
pins, every macro input and every output port of the changed netlist with
the base's routed netlist, matched by name. Each is judged by the canonical
structural hash of its fan-in cone, whose leaves are register outputs,
ports, macro outputs and constants. Cell sizes are ignored, buffers (BUF and
HB cells) are wires, and the inputs of symmetric cells and of the groups of
AO and OA cells are sorted. The base's inverter pairs are wires too, since
repair puts them in. Repair also restructures about one cone in six of the
top, so an endpoint whose cone differs from the base's routed netlist but
equals the base's synthesized one is taken as unchanged. The ports and lane
inputs of the scan chains are left out (``ECO_SKIP``).

The patch is the changed netlist's gates in the changed cones whose
function no base net has. A sub-cone whose hash matches a base net takes
that net, and where several do, the one whose driver lies nearest. A net
that the base synthesis names alike and whose values agree in simulation is
taken as well. Each patch gate goes onto the nearest free spare of the same
function to the centroid of what it connects, within ``ECO_SPARE_REACH``
(50 um), and no cell is added, removed or moved. A changed endpoint takes
its new net at the input of the single-load buffers in front of it, so that
hold buffers stay on the path. The patched base is then simulated against
the changed netlist at every endpoint on 4,096 random patterns, and any
difference fails the step.

A resynthesized netlist keeps little of the base's structure, because
synthesis maps the whole design anew. For an RTL change the synthesis
therefore takes only the logic cells that spares have
(``scripts/eco_cells.py``), and the patch builder takes endpoints and nets
that agree with the base on every pattern as equal (``--match-by-simulation``).
Random patterns prove nothing, so these are listed in ``patch.txt`` and left
to sign-off's equivalence check. Values that are 0 or 1 on almost every
pattern match nothing.

An RTL patch whose ``settings.mk`` sets ``ECO_SYNTHESIS := top`` is
synthesized with the top's own cells and settings instead, and is matched
by structure, with ``--rectify`` to prove the cones that synthesis maps
anew. This suits a change that keeps every cell but a tie's master.

Revision ties
~~~~~~~~~~~~~

ID bits 15:0, the revision, come from one kept tie cell a bit,
``u_regs.u_revision.g_bit[i].g_tie.u_tie``, a ``TIEHIx1_ASAP7_75t_L`` for a
1 and a ``TIELOx1_ASAP7_75t_L`` for a 0. The generate block has one name
for either value, so a new revision keeps each instance's name and changes
only the master of the bits that flip.

Before the cones are compared, the builder looks for every tie of the base
whose name stays in the changed netlist and whose master turns between
high and low (either flavour). The loads of that tie move onto the net of
the tie of the new value among ``ECO_TIE_POOL`` (``u_regs.u_revision.*``)
that lies nearest to them, and the old tie stays where it is with no load
on its net. No cell is added, removed, resized or moved. Repair hands some
loads of a tie to copies of it that the synthesis lacks, so a load of the
synthesized tie that now reads such a copy moves with the others. Where
the pool has no tie of the new value, the step stops.

Every endpoint that a moved pin reaches in the base, or a flipped tie in
the changed netlist, is then proved equal to the changed netlist's by z3,
and the endpoints proved equal need no spares. The proof is made again on
the finished patch, whose ``patch.txt`` lists the moves and these
endpoints, and ``--verify`` proves a given patch file the same way.
``eco-tie-bad`` shows that the proof refuses the moves of the ECO redirected
onto a revision tie of the old value, and that the step stops on a copy of
the base's netlist with every revision tie turned low.

Patch by proof
~~~~~~~~~~~~~~

A release ECO of the repository's RTL (``rtl.toml``) is built with
``--rectify``, which ``eco/NAME/settings.mk`` sets with the stage's other
settings for that ECO. The changed RTL is synthesized as the top is, with
every cell kind, and the builder proves rather than samples:

1. Every endpoint whose cone differs from both base netlists by hash is
   simulated, and where the values agree it is proved equal to the base's by
   the SMT solver z3, over the register outputs and ports matched by name.
   An endpoint that the solver cannot decide fails the step. The rest are
   the changed endpoints, and each new register is a target too. A new
   register behind a clock gate is taken with the gate's enable as a select
   on its own output, since a spare flop sits on an ungated leaf.
2. For each target the builder looks for a small set of base nets, at most
   eight, of which its next state is a function: the endpoint's old net
   first (after its hold buffers, so that they stay on the old paths), then
   base nets equal by hash to nets of the changed cone, then the nets of the
   base cones of the endpoint and of its sibling bits. Candidates are chosen
   by how they split the target's values on random patterns, and the solver
   checks that the set decides the target, adding the two patterns of any
   counterexample until it does. The target's table over the set, with
   unreachable values as don't-cares, comes from the solver too.
3. Each table is mapped onto the spare kinds by ABC, directly and through
   an XNOR of two inputs where the table allows one, and the smaller
   mapping is kept. Kinds that few groups carry are offered in every
   combination, and the combination whose spares lie nearest wins, each
   cell counting as 10 um. Gates are put on the nearest free spares and then
   moved or swapped while the nets' half-perimeters shrink, with a penalty
   on nets longer than 50 um from a spare flop and 100 um from a gate.
4. Each new flop drives the patch through the inverter beside it, which is
   held for it, because a spare flop's output is weak. ``--delay
   PATTERN=PAIRS`` adds spare inverter pairs in front of one target for
   hold.
5. Each new flop joins the scan chain in front of the chain flop nearest to
   it on its own clock leaf: its scan input takes that flop's old scan
   input net, its scan enable that flop's scan enable net, and that flop's
   scan input its output.
6. The patched base is proved equal to the changed netlist at every target,
   and simulated against it at every endpoint; either failing fails the
   step. ``registers.tsv`` names the spare flop of each new register, so
   that ``--verify`` can prove a given patch file again.

Layout
------

Only metal and vias change, and only on the nets that the patch touches.
A touched net keeps the wires that still join the pins it keeps, and only
the branches to moved pins are taken out. A net that gains pins (a patch
net, or a base net that gains a spare input) gets new branches from the new
pins alone. Every other net keeps its wires exactly.

The stage runs in four steps, each in ``eco-layout-top``.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result in ``wiring/``
   * - prune
     - ``scripts/eco_wires.py prune``
     - ``kept.txt``, the wires that each touched net keeps
   * - route the new branches
     - ``flow/eco_route.tcl``
     - ``routed.def``, from a scratch session
   * - extract
     - ``scripts/eco_wires.py extract``
     - ``routed.txt``, the kept wires with the new branches
   * - reconnect and check
     - ``flow/eco.tcl``, then ``scripts/eco_wires.py check``
     - ``final.odb``, ``final.def`` and ``final.v``

The pruning reads the base's DEF and the LEF shapes of every pin. Wires,
vias and patches that touch on a layer are joined, and so are wires and
the pins they touch. The branch to each moved pin is taken off from the pin
back towards the rest of the net, one wire at a time, for as long as the
kept pins stay joined without it. A net whose kept pins fall apart once the
moved pins are off, or whose kept wire still lies on a moved pin, stops the
step. A net that keeps a single pin keeps no wire.

The scratch session reads the base's database with both corners and every
mode, takes the patch and the kept wires, and makes every net that gains
no pin special, with its wires and vias as special wires, so that the
router cannot move them. The router also moves a routed net's own kept
wires, so a net that gains pins holds its kept wires the same way, and
only its new pins and the kept pin nearest them stay on it for the route.
The new branches therefore end on that kept pin. Where the router finds
no access to that pin among the held wires, or the route leaves new
markers, the net is routed again to its next kept pin, up to three rounds
for each top layer. The branches take the lowest signal layers that route
clean: M2 to M3 first, then up to M4, M5, M6 and M7 (``ECO_BRANCH_TOPS``),
one session for each try, and a try passes where the router's check adds
no marker and the wiring check finds no open.

The base's database then takes the patch and the extracted wiring. Spares
and their tie nets are dont_touch in the base, which is lifted for each
reconnection and then set again. Fill is placed again, though no gap has
opened, and the supplies are connected. The router's check and the wiring
check (``count_route_faults`` in ``tools/eco_hooks.tcl``) must find
nothing. ``scripts/eco_wires.py check`` then compares the final DEF with
the base's: every touched net must hold all its kept wires and join all its
pins by metal, and every other net must have the same wires. The result is
the same from run to run at a given thread count. The GDS is merged with
the base's lane, and the views are written as the hand-off's are.

Report and XOR
--------------

``eco_report.txt`` lists the spares used with their place and output net,
the free spares by kind and region, every net whose wires differ from the
base's DEF with the wires removed and added and the layers changed, the
layers changed in total and those unchanged, and the slack at the changed
endpoints and the worst slack in each mode before and after. A layer counts
as changed where the metal or cuts drawn on it differ, the pins of the nets
aside. A via that lands inside a cell's M1 pin, for example, changes V1 and
M2 but leaves M1 as it was, which is what an XOR of the layouts shows.

``eco-xor-top`` XORs the ECO's GDS with the base's on every layer and
datatype of either and names the kit's layer for each, from the layer map
of the technology file that the merge uses. ``gds_xor.txt`` gives the
polygons and area of each XOR, and ends with one line of the layers that
differ::

   differing layers: V1 M2 V2 M3 V3 M4 V4 M5

The step fails unless the metal and via layers that differ are exactly the
report's changed layers, and no other layer differs. ``eco-top`` builds it.
``eco-xor-bad`` shows the two checks refuse bad inputs: the wiring check a
DEF in which an untouched net has lost a wire, and the XOR a GDS with one
more box on a metal that the report leaves unchanged.

Sign-off
--------

``signoff/adare_wpc_eco.toml`` has the limits and settings of
``signoff/adare_wpc.toml``, and ``signoff/adare_wpc_sq_eco.toml`` those of
``signoff/adare_wpc_sq.toml``, each with the ECO's name, the base folder, the
reference netlist and the design description as variables that make sets.
Its ``[frozen]`` table starts from the base's ``final.def`` and keeps the
base layers, pins and outline, so that any moved or added cell fails it.
