ECOs
====

A late change to Adare-WPC is made as a metal-only ECO on the routed top.
The frozen design's RTL (``base/``), constraints and scripts stay as they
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

``eco/eng_switched`` is release 1.3's ECO, the ``ENG_SWITCHED`` interrupt
and ID revision 2 of ``rtl/``, and ``RELEASE_ECO`` names it.
``eco/rehearsal`` is a netlist edit: an inverter pair in front of the D
input of ``u_regs.irq_enable[3]``, which changes no function. Each
``[[insert]]`` of a ``netlist.toml`` names one input pin as
``INSTANCE/PIN`` and a chain of cells to put in front of it. Every input of
an inserted cell takes the net before it.

Spare cells
-----------

Spares stand in groups, each named by its region and index (``g0`` to
``g8`` in a lane, ``westN``, ``spineN``, ``eastN``, ``northN`` and
``southN`` at the top). An instance is named ``spare_GROUP_KIND_N``.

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
   * - ``eco-top``
     - all of the above and ``final.gds``
   * - ``signoff-eco-top``
     - ``signoff.txt``, with the verdict line
   * - ``eco-bad``
     - two inputs that the patch builder must refuse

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

Layout
------

``flow/eco.tcl`` reads the base's database with both corners and every
mode, as the top's routing stages do. Inside an incremental global route it
moves the spares' pins from the tie net to the patch nets and the changed
endpoints to the patch outputs, leaving the old logic in place. Spares and
their tie nets are dont_touch in the base, which is lifted for each
reconnection and then set again. Every net
that gains or loses a pin loses its wires and is routed anew by the global
and detailed router, which may also move other nets' wires to make room.
Where detailed routing stops on a pin of a net that the patch did not
touch, that net is named in ``ECO_RIP_NETS`` and the step is run again.
Fill is placed again, though no gap has opened, and the supplies are
connected. The router's checker and the wiring check must then find
nothing (``count_route_faults`` in ``tools/eco_hooks.tcl``). The GDS is
merged with the base's lane, and the views are written as the hand-off's
are.

``eco_report.txt`` lists the spares used with their place and output net,
the free spares by kind and region, every net whose wires differ from the
base's DEF with the layers it changed on (a via counts on its cut layer and
both metals), the layers touched, and the slack at the changed endpoints and
the worst slack in each mode before and after.

Sign-off
--------

``signoff/adare_wpc_eco.toml`` has the limits and settings of
``signoff/adare_wpc.toml``, with the ECO's name, the base folder, the
reference netlist and the design description as variables that make sets.
Its ``[frozen]`` table starts from the base's ``final.def`` and keeps the
base layers, pins and outline, so that any moved or added cell fails it.
