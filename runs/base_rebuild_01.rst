Base rebuild 01: release 1.2's layouts from base/, and the own checks on an ECO
===============================================================================

Release 1.3 changes the register block in metal alone, so its base must
stay release 1.2's routed top while ``rtl/`` moves on. The layout flows of
both levels now synthesize ``base/rtl`` through ``base/design.json`` and
``base/adare_lane.json``, and ``make check-base`` holds ``base/`` and the
built final DEFs to release 1.2's SHA-256 (*Release 1.2 base*). To show
that the layouts no longer follow ``rtl/``, ``ID_VALUE`` in
``rtl/adare_pkg.sv`` was set to ``32'hADA3_0777`` in the work tree (never
committed), and both levels were built at commit ca6fb1d from an empty
``build/`` folder::

   make gds-lane gds-top THREADS=4
   make check-base

The build took 3 min 59 s on four threads (3.8 GB at most), the lane's whole
flow included.

Base
----

.. code-block:: text

   PASS base: 23 sources and 2 layouts as in release 1.2

==============  ====================================================================  ===========
Final DEF       SHA-256                                                               Release 1.2
==============  ====================================================================  ===========
``adare_wpc``   ``156f2e877fda4a5fff9faf151bd7fcb30478fb7c4a507032d324415547a4604d``  same
``adare_lane``  ``f3c769fca5389ad563f71f1de494ed6bafd1daf756d52e9c94a40ec49e355809``  same
==============  ====================================================================  ===========

The GDS files were not compared, since they hold time stamps. The top's
synthesis log names ``base/rtl`` files alone, and the lane's names no
source file. The synthesis of ``rtl/`` for the release (``make synth-top``,
into ``build/eco/eng_switched/adare_wpc/changed.v``) gave a netlist that
differs from the base's ``synth.v`` in 58,162 lines with the changed ID,
and one identical to it byte for byte once ``rtl/adare_pkg.sv`` was put
back. ``make early-top`` on the first passed ``lock``, ``constrained``,
``sdc`` and ``exceptions`` against ``design.json``.

``make check-base-bad`` refused both bad inputs, a copy of ``base/`` with
one byte of the package changed and a layout list with one wrong digit:

.. code-block:: text

   FAIL base: source base/rtl/adare_pkg.sv has SHA-256 314910305e83459e..., the list gives 67b15fe8dc778d99...
   FAIL base: layout adare_lane/final.def has SHA-256 f3c769fca5389ad5..., the list gives 03c769fca5389ad5...

Own checks on the rehearsal ECO
-------------------------------

The rehearsal ECO was built on this base and every own check was run on
its layout, with ``RELEASE_ECO=rehearsal`` in place of release 1.3's
``eng_switched``, from the work tree that became commits a02484e and
794d41d (only the name of the checks' output folder changed before the
commit)::

   make eco-top ECO=rehearsal THREADS=4
   make own-checks own-checks-bad check-top check-top-spares-bad RELEASE_ECO=rehearsal THREADS=4
   make trace-repairs ir-routed-top RELEASE_ECO=rehearsal THREADS=4

The ECO stage took 1 min 43 s and gave the same final DEF as the
rehearsal's run of *ECO rehearsal 01*, byte for byte: ``spare_west1_inv_0``
and ``spare_west2_inv_0`` in front of ``u_regs.irq_enable[3]``, 5 nets
routed again on M1 to M6. The own checks took 17 min 5 s and their bad
inputs 6 min 55 s on three threads. Every check read the ECO's final DEF
(SHA-256 ``9e3349752de3f9b2...``) and its netlist and parasitics.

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
   PASS latency: write symbols from edge n+3 in every one of 398 cycles, four ch_clk cycles after launch
   8 passed, 0 failed

=================================  ======================  ======================  =====================
Figure                             release-1.2 (base)      rehearsal ECO           Limit
=================================  ======================  ======================  =====================
scan chains, top                   20, flushed in 883      20, flushed in 883      every chain shifts
flat setup, hold                   +39.1 ps, +6.9 ps       +39.1 ps, +6.9 ps       0
capture skew, SS                   78.1 ps                 78.1 ps                 80 ps
``eng_clk`` skew, SS               71.2 ps                 71.2 ps                 100 ps
``sys_clk``, ``ch_clk`` insertion  336.0, 337.0 ps         336.0, 337.0 ps         350 ps
shortest ``eng_clk`` phase         467, 462, 461 ps        467, 462, 461 ps        450 ps
top utilization, routed            0.510 (0.508 without    0.510 (0.508 without    at most 0.54
                                   spares)                 spares)
static drop, VDD and VSS           1.00%, 1.01%            1.00%, 1.01%            2%
top repair cells                   230 and 1,215           230 and 1,215           3,982
=================================  ======================  ======================  =====================

Four-state reset passed in all four ``ch_clk`` cases on the RTL and on the
synthesized netlists (for a netlist edit the release's synthesis is the
base's), and all eight bad inputs were refused. The drop estimate read
release 1.2's sign-off power tables of both levels, given on the command
line (``TOP_POWER_TABLE``, ``LANE_SIGNOFF_REPORT``), since the rehearsal's
top was not signed off here. There the two inverters that the ECO put to
use carry only their leakage as tied-off spares. The repair trace counted 230 setup rebuffers and
1,215 hold cells at the top and 248 and 225 in the lane, as in release 1.2,
the used spares apart.

The floorplan and spare check read the two inverters as the ECO's and
passed with ``0 failed``. Without the patch it failed, as the base's check
would:

.. code-block:: text

   FAIL 2 spare inputs off their group's tie net or its TIELOx1_ASAP7_75t_L, such as spare_west1_inv_0/A on eco_net_1
   FAIL 2 spare outputs drive loads, such as spare_west1_inv_0/Y (eco_net_0, 1 load)

Spare flop on a chain
---------------------

The rehearsal uses no flop, so ``check-scan-spare-flop`` joins
``spare_east3_dff_0`` to chain 19 in a copy of the ECO's DEF, as an ECO
would (SI on the first flop's QN net, SE on ``scan_en``, the next flop's SI
on its QN). The trace and the shift simulation take it:

.. code-block:: text

   scan: chain 19 traced 769 flops with spare_east3_dff_0 second, 768 without
   PASS scan shift: 20 chains flushed over 883 cycles

The same netlist with the ECO's own chain table fails, so the flop is
shifted through::

   FAIL chain 19: 769 flops inverting in simulation, trace 768 flops not inverting

With a patch that names the flop, the floorplan check read chain 19 as 769
flops on ``eng_clk`` and 2,111 SE pins on ``scan_en``, with ``0 failed``.
With the rehearsal's patch alone it failed four items, among them ``FAIL
chain 19 runs through spare spare_east3_dff_0``.

Fix of the misuse case
----------------------

``check-top-spares-bad`` stopped on the release-1.2 base before its check
ran (``no spare spare_west3_nand2_0``), since the top's west groups are
``west0`` to ``west2``. It now misuses ``west0``,
which the rehearsal leaves free, and fails every expected item on the base
and on the ECO's layout, the spine's reach included.

Hand-off
--------

``make handoff RELEASE_ECO=rehearsal`` stopped while the ECO's folder had
no ``gds_xor.txt``, and again when the file lacked its summary line:

.. code-block:: text

   make[1]: *** No rule to make target 'build/eco/rehearsal/adare_wpc/gds_xor.txt', needed by 'handoff-folder'.  Stop.
   FAIL gds layers: build/eco/rehearsal/adare_wpc/gds_xor.txt has 0 'differing layers:' lines, not one

The XOR step is not part of this work, so a stand-in file was written by
hand with the layers of ``eco_report.txt`` (M1 to M6 and V1 to V5). The
hand-off then wrote 34 files, the top's database, GDS, abstract, views,
netlist and parasitics from the ECO's folder and the lane's from the base,
and its manifest began:

.. code-block:: text

   base: release 1.2, commit d12b792
   base adare_wpc final DEF SHA-256 156f2e877fda4a5fff9faf151bd7fcb30478fb7c4a507032d324415547a4604d
   base adare_lane final DEF SHA-256 f3c769fca5389ad563f71f1de494ed6bafd1daf756d52e9c94a40ec49e355809
   ECO rehearsal: GDS layers changed against release 1.2: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

CI
--

The steps of ``make ci`` after the benches ran on this build with
``THREADS=4`` and passed 9 of 9: the lane's placement, timing,
equivalence with ``base/rtl``, early checks and floorplan cases, and
``synth-top`` and ``early-top`` on the synthesis of ``rtl/``. Sign-off's
``lock`` and ``design`` checks passed with ``signoff/adare_wpc.toml`` as it
stands (``design.json``) and with ``-D design=base/design.json``.

Not run
-------

- ``bench-lane`` and ``bench-top`` of ``make ci`` were not run, and
  ``bash .ci/run`` was not run on a clean clone.

- The sign-off command was not run on the lane or on the ECO's top, so
  ``make signoff`` was not run whole. Its order was checked with ``make -n``.
- Release 1.3's ECO ``eng_switched`` was taken as far as its synthesis and
  an empty patch (0 endpoints changed), since ``rtl/`` in this branch is
  still release 1.2's RTL. Its patch and layout wait for the new patch
  builder and for release 1.3's RTL.
- The layer list of the manifest came from the stand-in file, not from a
  comparison of the two GDS.
- ``make signoff-top`` with ``base/design.json`` ran only sign-off's
  ``lock`` and ``design`` checks (both passed). Its bench reads ``tb/``,
  which release 1.3 may change, so the base's whole sign-off can fail on a
  bench of the new RTL.
