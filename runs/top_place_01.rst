Top placement 01
================

The first layout of the top, from its synthesized netlist (8,587 cells, of
the RTL of commit a2d4711) to a placed, scan-stitched database, with the
flow of commit e5eecc0 (``make place-top report-top check-top``). The eight
lanes are blocks from the abstract and slow view of the placed lane
(``make views-lane``, from ``build/adare_lane/5_detail_place.odb``), and the
SRAMs come from the kit's views. The log check ran with three rules that
``tools/log_rules.txt`` does not hold yet (see Checks).

Floorplan
---------

The core is first sized from the measured areas at the plan's 52%
utilization outside the lanes and an aspect ratio of 2.2, and then grown
where the macro arrangement needs more.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - top cells, scan twins counted
     - 1,248.0 + 145.4
     - 1,393.4 um2
   * - SRAMs
     - 8 x 8.36 x 33.6 + 2 x 16.72 x 42.0
     - 3,651.6 um2
   * - lane footprints
     - 8 x 53.568 x 54.000
     - 23,141.4 um2
   * - core at 52%
     - 23,141.4 + (1,393.4 + 3,651.6) / 0.52
     - 32,843.4 um2 (268.8 x 122.2 um at 2.2:1)
   * - height of an accumulator column
     - 4 x 33.6 + 3 x 2.16
     - 140.88 um
   * - width of the arrangement
     - 18.448 (west) + 219.456 (lanes) + 30.544 (east)
     - 268.448 um
   * - core
     - height rounded up to 2.16 um, width 2.2 times it
     - 314.496 x 142.560 um (44,834.5 um2)
   * - die
     - core and margins of 1.728 and 2.16 um
     - 317.952 x 146.880 um
   * - utilization, floorplan
     - (1,393.4 + 3,651.6) / (44,834.5 - 23,141.4)
     - 23.3%
   * - utilization, placed
     - (1,815.4 + 3,651.6) / 21,693.2
     - 25.2%

The measured lane is 53.6 x 54.0 um, against the plan's estimate of 67.3 x
69.5 um, while the SRAMs keep their size. Four accumulator macros in a
column therefore stand taller (140.9 um) than a 2.2:1 core at 52% (122.2
um), and the 52% target cannot be met with the accumulators in two columns
of four. Taking the width from the arrangement alone (269.568 um) would
give 1.89:1 and 33.0%. The outline keeps 2.2:1, and the width that this
adds (about 46 um) lies between the results macros and the lane array.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - spine, between the lane rows
     - 8.640
   * - between lanes in a row
     - 1.728
   * - bank channel, between the accumulator columns
     - 8.640
   * - lane array to the accumulators
     - 2.288
   * - east edge strip
     - 3.456

Lanes stand on the lane's own grid (1.728 by 2.16 um), the north row R0
and the south row MX, so that every lane's pins face the spine. The west
accumulator column is MY and the east R0, so that their pins face each
other, and both results macros are MY. Rows are cut 0.864 um (x) and
1.08 um (y) around every block. The M6 and M7 mesh runs over the lanes
(vias to their M5 straps), M5 straps join the M1 and M2 rails and cross
each SRAM's M4 supply pins. ``check_power_grid`` found every shape of VDD
and VSS connected.

Scan and placement
------------------

1,995 flops were swapped (160 on ``sys_clk``, 300 on ``ch_clk``, 1,535 on
``eng_clk``), 35 flops of the glitch-free mux kept plain, and 64 clock
gates put on ``scan_en``. After global placement the chains were stitched
by clock tree: chain 16 (160 flops), 17 (300), 18 (767) and 19 (768), none
ending on a synchronizer's first stage. Timing-driven global placement
added 22.9% to the cell area in buffers and sizes, ending at an overflow of
0.099. ``repair_design`` added 125 buffers, ``scan_en`` among them, and
setup repair 435 buffers and 3,077 resizes.

Timing
------

Setup and hold at SS with the constraints of each mode, ideal clocks and
placement parasitics. ``scan_en`` is free, as the flow leaves it, and every
path from it meets. The target is 5% of the period.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period (ps)
     - Setup WNS (ps)
     - Target (ps)
     - Hold WNS (ps)
   * - compute
     - ``sys_clk``
     - 941
     - -116.3
     - -47
     - +36.3
   * - compute
     - ``eng_clk``
     - 941
     - +0.1
     - -47
     - -10.9
   * - compute
     - ``ch_clk``
     - 1176
     - +227.6
     - -59
     - -9.0
   * - capture
     - ``sys_clk``
     - 941
     - -116.3
     - -47
     - +36.3
   * - capture
     - ``eng_clk``
     - 1176
     - +208.2
     - -59
     - -10.9
   * - capture
     - ``ch_clk``
     - 1176
     - +227.6
     - -59
     - -9.0
   * - shift
     - ``scan_clk``
     - 10000
     - +5462.7
     - -500
     - -10.9
   * - shift
     - reset to output bound
     - 941
     - -3267.8
     -
     -

Setup repair at placement took ``eng_clk`` from -116.0 to +0.1 ps:

.. list-table::
   :header-rows: 1

   * - Compute mode
     - Without setup repair
     - With setup repair
   * - ``sys_clk`` setup WNS (ps)
     - -144.1
     - -116.3
   * - ``eng_clk`` setup WNS (ps)
     - -116.0
     - +0.1
   * - setup TNS (ps)
     - -1,781.3
     - -783.7
   * - cell area (um2)
     - 1,724.2
     - 1,815.4

The ``eng_clk`` miss had been the capture unit's firmware read,
``u_eng_target.bus_addr`` to ``u_capture.cap_rdata``, which selects a macro
word by ``bus_addr[3:0]`` straight from the bridge target's registers in
the spine, 150 to 230 um from the accumulators, and returns across the
same distance.

Three misses remain, none of which the layout can close:

- ``reg_addr[8]`` to ``u_regs.reg_rdata[0]`` (-116.3 ps, compute and
  capture). ``adare_regs`` answers a local register read in the cycle in
  which it sees ``reg_req``: the address decode (``local_access``), the
  local read mux (``local_rdata``) and the error term run through 11 gates
  (475 ps) behind the 520 ps port budget, where 362 ps are left after
  uncertainty and setup. The writes of ``irq_enable``, ``force_sys`` and
  ``eng_sel`` from ``reg_wdata`` miss by up to 11.7 ps on the same budget.
  Answering local reads a cycle later, from registered address and select,
  would remove the decode from the port path.

  ::

      520.0  520.0 v input external delay
       63.6  586.9 v _13253_/Y (OR4x2_ASAP7_75t_L)
      ...
       27.1  998.7 ^ _13304_/Y (AO32x1_ASAP7_75t_L)
             882.4   data required time
            -116.3   slack (VIOLATED)

- ``ch_rst_n`` to ``wr_trans[0]`` and the other write-symbol outputs
  (-3267.8 ps, shift). The shift constraints bound every path from the
  resets by a 941 ps ``set_max_delay`` and also give the write symbols a
  4,000 ps output delay on ``scan_clk``, so the required time is -3,059 ps.
  The path is the asynchronous force low of ``wr_trans`` and ``wr_gate``,
  270 ps long. It is a matter for the constraints.

- Hold at placement misses by up to 10.9 ps: the ``SI`` inputs of the
  capture banks in shift order, and the ADC input flops from their ports,
  whose minimum input delay is 0. Hold repair follows the clock tree.

The tightest ``eng_clk`` path is the accumulator read-modify-write into
``u_capture.u_acc_ram4.u_macro/wdata_in[15]`` (+0.1 ps): 240 ps of macro
read, then the forwarding select, a ripple of eight ``FAx1`` carry stages
and the final XOR, 621 ps of logic in all.

Checks
------

``make check-top`` passed every item but utilization (25.2% against 52%).
It failed as expected on a copy of the placed DEF with ``u_lane4`` turned
R0 and with the settings changed to route up to M8 and to treat
``forward_word`` registers as synchronizer first stages. Sign-off's early
run on the placed DEF (``signoff run --early``) passed lock, placement
(taps), constrained, exceptions and sdc.

The layout logs pass the log check only with these rules, which are not in
``tools/log_rules.txt`` yet: the warning that ``sys_rst_n`` and
``ch_rst_n`` have no input delay (they are bounded by ``set_max_delay``
alone), STA-3792 on ``bc_field_valid[2:0]`` of the lanes (the broadcast
drives these three bits to 1 for every word, so their registers switch as
one, which the lane's view cannot know), and RSZ-0062 from setup repair
while the register-port path misses.

Not run: clock trees, routing, extraction, hold repair, the fast corner,
static IR drop and the equivalence of the placed netlist with the RTL. The
lane views come from the placed lane, with ideal clocks inside it.
