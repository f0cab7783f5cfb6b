ECO rehearsal 01: an inverter pair on spare cells, by metal alone
=================================================================

The first base with spare cells (``/var/cache/adare/base12``, commit 37c6f3f
with the clock-domain fix, as its ``READY`` file says) took the rehearsal ECO
``eco/rehearsal``. Two inverters go in front of the D input of
``u_regs.irq_enable[3]``, the interrupt enable bit 3 of the register block,
so the function stays and only the layout changes. The stage and its
sign-off were run from the ``wip-eco`` worktree with its changes uncommitted::

   make eco-top ECO=rehearsal ECO_BASE=/var/cache/adare/base12
   make eco-bad ECO=rehearsal ECO_BASE=/var/cache/adare/base12
   make signoff-eco-top ECO=rehearsal ECO_BASE=/var/cache/adare/base12

``make eco-top`` took 1 min 9 s of wall time on six threads, from the changed
netlist to the views, of which the layout step's global and detailed routing
took 1.1 s and 0.7 s. The sign-off took 15 min 34 s with four jobs.

Patch
-----

The base's top holds 126 spare cells in 33 groups, all free before the ECO:
33 ``inv``, 33 ``nand2``, 27 ``dff``, 6 each of ``nor2``, ``aoi21`` and
``oai21``, and 5 each of ``buf``, ``xnor2`` and ``ao22``. Every group has one
inverter, so the pair takes two groups.

.. list-table::
   :header-rows: 1

   * - Endpoints of the top
     - Count
   * - compared (register inputs, macro inputs, output ports)
     - 4,482
   * - same cone as the base's routed netlist
     - 3,865
   * - same cone as the base's synthesized netlist only
     - 616
   * - changed
     - 1

The 616 are cones that repair restructured in the base. All 4,482 endpoints
of the patched base agreed with the changed netlist on 4,096 random patterns.

.. list-table::
   :header-rows: 1

   * - Spare
     - Location (um)
     - Distance from its centroid (um)
     - Net driven
   * - ``spare_west3_inv_0``
     - (9.126, 63.990)
     - 5.1
     - ``eco_net_0``, to ``u_regs.irq_enable[3]/D``
   * - ``spare_west2_inv_0``
     - (21.654, 62.100)
     - 6.4
     - ``eco_net_1``, from ``_06904_``, the old D net

Layout
------

The first run stopped at the first reconnection, because the base keeps its
spares dont_touch and the database refuses to take a pin of such a cell off
its net. ``flow/eco.tcl`` now lifts dont_touch from the spare and the nets of
each reconnection and sets it again once the pin is moved. With that, the
router met 7 violations in its first pass and none from its fourth on, the
fill step placed no cell, and the route check found no marker and no open.

Thirteen nets have other wires than in the base. Five are the patch's: the
two new nets, the old D net ``_06904_``, and the tie nets ``spare_west2_lo``
and ``spare_west3_lo``. The router moved eight more to make room
(``_00006_``, ``_00399_``, ``_00401_``, ``_01242_``, ``_07686_``,
``net3914``, ``net5237``, ``reg_addr[0]``). The touched nets lose all their
wires, so ``spare_west2_lo`` came back on M7 and ``_06904_`` up to M5, and
with ``_00401_`` the ECO changed every metal layer from M1 to M7 and every
via layer between them.

.. code-block:: text

   _06904_            patch   M1 V1 M2 V2 M3 V3 M4 V4 M5
   eco_net_0          patch   M1 V1 M2 V2 M3 V3 M4 new
   eco_net_1          patch   M1 V1 M2 V2 M3 V3 M4 V4 M5 new
   spare_west2_lo     patch   M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   spare_west3_lo     patch   M1 V1 M2 V2 M3
   _00401_            router  M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Slack at ``u_regs.irq_enable[3]/D`` by the flow's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, base
     - Setup at SS, ECO
     - Hold at FF, base
     - Hold at FF, ECO
   * - compute
     - 456.3
     - 427.2
     - 62.9
     - 75.0
   * - capture
     - 456.3
     - 427.2
     - 62.9
     - 75.0
   * - shift
     - 9,515.3
     - 9,486.2
     - 62.9
     - 75.0

Sign-off
--------

Sign-off passed 28 checks and failed ``electrical``, ``levels`` and
``record``. The first two fail alike in the base's own sign-off, the run
that judged the same ``final.def`` (SHA-256 f3a0ab76...) and the same lane
GDS. Both concern nets and views that the ECO did not touch. ``record``
fails because ``runs/signoff.csv`` has no row for this configuration yet.
``frozen`` passed with no cell added, removed, resized or moved, and the
equivalence check proved the ECO's netlist equal to the base's synthesis.

.. code-block:: text

   PASS  frozen       base_layers 0 changes, pins 0 changes, outline 0 changes; nets_rerouted 13
   PASS  equiv        2090 of 2090 registers' next states proved equal to the synthesised netlist
   PASS  routing      0 of 12315 signal nets open
   FAIL  electrical   slew/compute/SS fail 12 pins over; worst load_slew4105/A 0.5026 ns (at most 0.32), u_lane2/test_mode 0.485 ns (at most 0.3096)
   FAIL  levels       adare_lane fail no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for adare_wpc_eco-rehearsal: run once with --record, and commit it
   SIGNOFF FAIL adare_wpc_eco-rehearsal (not signed off): 28 passed; failed: electrical, levels, record; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - ECO
   * - setup slack, compute, SS (ps)
     - 93.3
     - 93.3
   * - setup slack, shift, SS (ps)
     - 80.8
     - 80.7
   * - hold slack, compute, FF (ps)
     - 3.2
     - 3.2
   * - hold slack, shift, FF (ps)
     - 4.4
     - 4.4
   * - wire length (um)
     - 202,559
     - 202,575
   * - vias
     - 152,947
     - 152,980
   * - cell area (um2)
     - 1,689.8
     - 1,689.8
   * - DRC violations
     - 0
     - 0

Inputs that must fail
---------------------

``make eco-bad`` gave both refusals. An OR3 with all three inputs on the
register's D net keeps the function, but no spare kind is an OR3::

   FAIL eco: no spare kind has the function OR3, which eco_edit_0_0 (OR3x1_ASAP7_75t_L) needs

A copy of the rehearsal's patch whose endpoint skips the outer inverter
fails the simulation::

   FAIL eco: the patched base differs from the changed netlist at 1 endpoints, such as u_regs.irq_enable\[3\]$_DFFE_PP_/D

On the trial base below, a reach of 1 um refused the pair (the nearest
inverter lay 1.7 um from the centroid), and the route check of a database
whose ``eco_net_0`` had lost its wires counted one marker and one open.

Trials before the base with spares
----------------------------------

The stage was built on the release-1.1 top, with seven groups of 14 spares
and a tie cell put in place of filler cells in a scratch copy, which was
never committed. Compared with its own synthesized netlist, the routed
release-1.1 netlist gave 3,781 equal cones, 701 restructured by repair and
none changed, and all 4,482 endpoints agreed in simulation. There the
rehearsal routed four nets in 1 min 6 s for the whole stage.

Two RTL changes of the register block were tried the same way, as patches in
scratch folders that were deleted afterwards. Masking interrupt bit 2 out of
``reg_irq`` and synthesizing as the top is synthesized left 850 endpoints
with other cones than the base's, in every module. In simulation 849 of them
agreed with the base, and the one changed cone needed an OA332 cell, which no
spare has. With synthesis barred from every logic cell that spares
lack, the cone took 12 spares and 73 nets were routed again, and sign-off's
equivalence and frozen checks passed on that layout. Adding a register that
holds ``reg_irq`` for one cycle put it on the spare flop of group ``west1``,
whose clock comes from the ``sys_clk`` tree, with 15 spares in all and 86
nets routed again. That layout was not signed off.

What failed or was not checked
------------------------------

- The ECO is not signed off. ``electrical`` and ``levels`` fail as in the
  base, and ``record`` waits for a row that ``ECO_SIGNOFF_FLAGS=--record``
  writes once the base passes.
- Every metal and via layer changed for two inverters, because each touched
  net is routed again from its pins. Trimming only the branch to a moved pin
  would keep most of the tie net's and the old D net's wires.
- The project's own checks (scan trace and shift, switch simulations, flat
  timing, drop estimate) were not run on the ECO's layout, and no hand-off
  folder or manifest was written from its views.
- For an RTL change, endpoints and nets that agree on 4,096 random patterns
  are taken as equal, and only sign-off's equivalence check proves them.
- The lane's ``final.gds`` in the base is older than its ``final.def``. It is
  the GDS that the base's sign-off read, and it went into the ECO's GDS as it
  was.
- ECOs of the lane are not made by this stage.
- The 50 um reach and the nearest-first choice of spares were not tuned.
- At least one of two partial sign-offs of the trials (``frozen``, 37 s, and
  ``equiv`` with ``frozen``, 33 s) ran while another sign-off was running on
  the machine.
