ECO rehearsal 01: an inverter pair on spare cells, by metal alone
=================================================================

The rehearsal ECO ``eco/rehearsal`` puts two inverters in front of the D
input of ``u_regs.irq_enable[3]``, the interrupt enable bit 3 of the
register block, so the function stays and only the layout changes. Its base
is the routed release-1.2 top, built by ``make signoff`` at commit 70c6c86
in ``/work/main`` (final DEF SHA-256 ``156f2e877fda4a5f...``, the same file
as the clean release build's, *Release 1.2*). The stage and its sign-off
were run on that base at commit ad9b86b::

   make eco-top ECO=rehearsal THREADS=4
   make eco-bad ECO=rehearsal THREADS=4
   make signoff-eco-top ECO=rehearsal ECO_SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=4

The rehearsal is not released. The sign-off took about 22 minutes with four
jobs, beside the release build.

Patch
-----

The base's top holds 153 spare cells in 41 groups, all free before the ECO:
41 ``inv``, 41 ``nand2``, 30 ``dff``, 7 each of ``nor2``, ``aoi21``,
``oai21``, ``xnor2`` and ``ao22``, and 6 ``buf``. Every group has one
inverter, so the pair takes two groups.

.. code-block:: text

   endpoints
     compared                         4482
     same cone as the base            3715
     same cone as the base synthesis  766
     equal in simulation alone        0
     changed                          1

   patch gates (changed-netlist cell, function, spare, centre um, um from the centroid, output net)
     eco_edit_0_1  INV  spare_west1_inv_0  (10.206, 70.335)  4.1  eco_net_0
     eco_edit_0_0  INV  spare_west2_inv_0  (14.364, 59.265)  9.0  eco_net_1

   simulation: all 4482 endpoints agree on 4096 random patterns

The 766 are cones that repair restructured in the base. ``eco_net_0``
drives ``u_regs.irq_enable[3]/D``, and ``eco_net_1`` comes from ``_06904_``,
the old D net.

Layout
------

The router met 2 violations in its first pass and none from its second on;
fill placed no cell, and the route check found 0 faults. Five nets have other
wires than in the base, all of them the patch's, and the router moved none:

.. code-block:: text

   _06904_            patch   M1 V1 M2 V2 M3 V3 M4 V4 M5
   eco_net_0          patch   M1 V1 M2 V2 M3 V3 M4 new
   eco_net_1          patch   M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 new
   spare_west1_lo     patch   M1 V1 M2
   spare_west2_lo     patch   M1 V1 M2

   Layers touched
     M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
     unchanged: V6 M7

Slack at ``u_regs.irq_enable[3]/D`` by the flow's extraction, in ps:

.. code-block:: text

   scene            setup (base, ECO)    hold (base, ECO)
   slow              585.3   554.6       149.8   175.4
   fast              740.7   723.9        69.4    83.3
   shift_slow       9644.3  9613.6       149.8   175.4
   shift_fast       9799.7  9782.9        69.4    83.3

Worst slack of the flow's extraction, before and after (ps):

.. code-block:: text

   mode              setup SS           hold SS           hold FF
   compute      88.1     88.1     15.5     15.5      8.0      7.9
   capture     107.2    107.2     15.5     15.5      8.0      7.9
   shift       121.3    121.3     15.5     15.5      8.1      8.1

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adare_wpc_eco-rehearsal: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` counted 0 cells added, removed, resized or moved and 5 nets
rerouted, with the base layers, pins and outline unchanged, and
``equiv`` proved all 2,090 registers' next states and 64 outputs equal to
the base's synthesized netlist, with ``scan_en`` at 0. The ``--record`` run
wrote the configuration's row into ``runs/signoff.csv``, so ``record`` was
not compared in this run.

.. code-block:: text

   Sign-off figure                  Base       ECO
   setup slack, compute, SS (ps)    88.4       88.4
   setup slack, shift, SS (ps)      121.7      121.7
   hold slack, compute, FF (ps)     5.2        5.1
   hold slack, shift, FF (ps)       4.9        4.9
   wire length (um)                 207,380    207,406
   cell area (um2)                  1,707.8    1,707.8

Inputs that must fail
---------------------

``make eco-bad`` on the same base gave both refusals. An OR3 with all three
inputs on the register's D net keeps the function, but no spare kind is an
OR3::

   FAIL eco: no spare kind has the function OR3, which eco_edit_0_0 (OR3x1_ASAP7_75t_L) needs

A copy of the rehearsal's patch whose endpoint skips the outer inverter
fails the simulation::

   FAIL eco: the patched base differs from the changed netlist at 1 endpoints, such as u_regs.irq_enable\[3\]$_DFFE_PP_/D

An earlier base (commit 37c6f3f, before the clock-tree changes of release
1.2) took the same rehearsal on two other spares, routed 13 nets, the router
having moved eight untouched ones, and changed every layer from M1 to M7;
its sign-off failed ``electrical`` and ``levels`` as that base's own did.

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

- The rehearsal changed M1 to M6 for two inverters, because each touched
  net is routed again from its pins. Trimming only the branch to a moved pin
  would keep most of the old D net's wires.
- The project's own checks (scan trace and shift, switch simulations, flat
  timing, drop estimate) were not run on the ECO's layout, and no hand-off
  folder or manifest was written from its views.
- For an RTL change, endpoints and nets that agree on 4,096 random patterns
  are taken as equal, and only sign-off's equivalence check proves them.
- The base was the ``make signoff`` build in ``/work/main``, not the clean
  release build's folder; the two final DEFs are the same file, and the
  GDS differ only in their time stamps.
