ECO route 01: touched nets keep their wires, and only new branches are routed
============================================================================

Until this run the ECO stage took every wire off each net that gained or
lost a pin and routed it anew from its pins. For the two inverters of the
rehearsal (*ECO rehearsal 01*) that changed every layer from M1 to M6. The
stage now keeps the wires that still join a net's kept pins, takes out only
the branches to moved pins, and routes the new branches in a scratch session
in which every other net is held, as *ECOs*, Layout, describes. The report
judges layers by what is drawn on them, and a GDS XOR against the base must
find the same layers.

Every run was made at commit 4a3612d on a read-only copy of the
release-1.2 base (final DEF SHA-256 ``156f2e877fda4a5f...``), named as
``BASE`` here, with four threads::

   make eco-top ECO=rehearsal ECO_BASE=BASE THREADS=4
   make eco-xor-bad ECO=rehearsal ECO_BASE=BASE THREADS=4

Rehearsal
---------

The patch is the same as before: ``spare_west1_inv_0`` and
``spare_west2_inv_0`` in front of ``u_regs.irq_enable[3]/D``. The pruning
kept 54 wires and dropped 15. Each tie net lost the via to its spare's input
and kept the rest. ``_06904_`` keeps only its driver, ``_13332_/Y``, so all
13 of its wires went, and its new branch runs from the driver to
``spare_west2_inv_0/A``. The new branches routed clean on M2 and M3, the
first try. The router's check found no marker and the wiring check no fault,
and every other net kept its wires:

.. code-block:: text

   eco rehearsal: new branches routed on M2 to M3
   eco wires: 132 wires of 5 nets, 78 of them new
   [INFO DRT-9905] check_wiring: 0 faults.
   PASS eco wires: 5 touched nets keep their kept wires and join their pins, the other 12441 nets keep all theirs

Layers changed by net, with both results judged by drawn shape as the
report now does (the old stage's own report, which counted a via on both
its metals, gave M1 to M6):

.. list-table::
   :header-rows: 1

   * - Net
     - Old stage
     - This run
   * - ``_06904_``
     - V1 to M5
     - V1 to M5
   * - ``eco_net_0``
     - V1 to M4
     - V1 to M3
   * - ``eco_net_1``
     - V1 to M6
     - V1 to M3
   * - ``spare_west1_lo``, ``spare_west2_lo``
     - V1 (3 wires out, 1 in)
     - V1 (1 wire out)
   * - all nets
     - V1 to M6
     - V1 to M5; M1, V5, M6, V6 and M7 unchanged

The XOR of the GDS with the base's found the report's layers and no other,
with no text changed:

.. code-block:: text

   V1            21/0         6     0.001944      0
   M2            20/0        18     0.266472      0
   V2            25/0        32     0.010368      0
   M3            30/0        18     0.429354      0
   V3            35/0         4     0.001728      0
   M4            40/0         4     0.222720      0
   V4            45/0         4     0.002304      0
   M5            50/0         2     0.028704      0
   differing layers: V1 M2 V2 M3 V3 M4 V4 M5

M4, V4 and M5 change only because ``_06904_`` loses its old route, which
led to the old endpoint alone and climbed to M5. M6, M7, V5 and V6 are
unchanged. An OpenROAD read of the final DEF passed ``check_placement`` and
found every net of two pins or more wired (12,448 nets). Four runs of the
layout, before and after the last change of its scripts, gave the same
final DEF.

Slack at ``u_regs.irq_enable[3]/D`` by the flow's extraction, in ps, with
the old stage's in brackets: setup at SS 552.0 (554.6), hold at FF 84.8
(83.3). The worst slack of each mode moved by 0.1 ps at most.

``eco-xor-bad`` refused both bad inputs::

   FAIL eco wires: 1 nets break the hold on wiring
   FAIL gds xor: M7 differ but the report names none

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - layout, old stage
     - 13 s
   * - layout: prune, scratch route, reconnection and checks
     - 37 s (2, 17, 14 and 4 s)
   * - GDS XOR
     - 2 min
   * - ``eco-top`` after a change of the layout scripts, base timing built
     - 3 min 34 s

A flat XOR took 6 min 39 s, half a minute of it on M1 alone, so the XOR
holds the layouts hierarchically.

A harder case
-------------

A scratch ECO, not committed, put an inverter pair in front of three
register inputs far apart: ``u_write_path.precomp[3][1]/D`` (x = 142 um,
whose D net ``_07385_`` has 17 pins over 177 um),
``u_capture.g_bank[0].u_acc_bank.write_samples[5]/D`` (220 um, 2.7 um) and
``u_broadcast.hold_phase[2]/D`` (79 um, 65 um). The patch took six spares in
six groups and touched 15 nets. The pruning kept 423 wires and dropped 44,
and ``_07385_`` kept 238 of its 241 wires.

On the first try the router had moved a jog and two patches of
``_07385_``'s kept wires while joining its new branch, and the wiring check
stopped the step (``_07385_ lost 7 kept wires``). A net that gains pins
therefore now holds its kept wires too, and routes its new pin to the kept
pin nearest it (``_13813_/Y`` here). With that, the branches routed on M2
and M3, the final router's check and wiring check found nothing, every
touched net joined its pins, and the other 12,435 nets kept their wires.
The layers changed were V1 to M7: the old endpoint net ``_07768_`` keeps
only its driver and loses its whole route, which ran on M6 and M7. The new
nets and branches stayed on M2 and M3.

What failed or was not checked
------------------------------

- The harder case does not pass the stage as it stands. With the kept pins
  of ``_07385_`` taken off their net in the scratch session, the router
  left one Min Area marker of held wires at the end (``DRT-9910 1
  violations are left after 16 rounds``), which the log check refuses. The
  layout above was made with the log check turned off (``CHECK_LOG=true``)
  to see the rest, and was not run through the report, the timing or the
  XOR.
- The target of unchanged M6, M7, V5 and V6 is missed wherever an old
  endpoint net keeps a single pin and ran on those layers, since its whole
  route leads only to the moved pin. In the harder case that was
  ``_07768_``.
- A new branch ends on a kept pin, not on the nearest point of the kept
  wires, so it can be longer than it needs to be.
- ``ECO_RIP_NETS`` is gone: no untouched net can be opened for the router.
- Sign-off was not run on either layout. The router's check, the wiring
  check, the stage's own wiring check, the XOR and an OpenROAD read of the
  final DEF judged them.
