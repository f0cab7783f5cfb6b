Power 02: where release 1.3's power goes, and release 2.0's
===========================================================

Release 1.3's sign-off (release-1.3, commit 229437b) reads 132.977 mW for
the top and 6.938 mW for the lane, both for the compute-mode workload at
TT. This run splits both figures by instance class, clock, RTL unit and
register group. It reads the sign-off output of the clean build of commit
229437b, copied unchanged into ``build/``, with ``make power-breakdown-top``
and ``make power-breakdown-lane`` (``scripts/power_breakdown.py``, commit
d3abf3a). No layout, setting or limit was changed. The tables are
``runs/power_02_release13_top.tsv`` and ``runs/power_02_release13_lane.tsv``.

Method
------

Every row of sign-off's power table (``power/instances.tsv``) is matched
with its instance in the level's routed netlist (``final.v``) and its cell
in the kit's Liberty at TT. Fill, tap and edge cells are in the table at
0 W and not in the netlist.

* An SRAM is split into its clock pins, its other pins, its read data nets,
  its leakage and its ``power.macro_mw``. A clock pin is charged the mean of
  its Liberty rise and fall energy (1.345 pJ) times its transition density
  in the activity that sign-off used (``activity/activity.tcl``), the
  method of *Power 01*. The ``enable`` column gives the time share in which
  the port's enable (``ren_in``, ``wen_in``, ``ce_in``) is high.
* Each lane has 0 W in the top's table and counts at the lane's own sign-off
  figure, as sign-off counts it.
* Clock nets are traced from ``u_clock_ctrl.u_eng_mux.u_combine/Y``
  (``eng_clk``), then from ``sys_clk``, ``ch_clk`` and ``scan_clk``, and a
  net belongs to the first of these that reaches it. The buffers, inverters
  and mux gates on those nets are the clock tree, and the ICGs are the
  clock gates. A clock cell's power is shared among the registers, SRAM
  clock pins and lane clock pins below it, each cell below passing on its
  own input capacitance in the shares of its own loads.
* A register belongs to the group of its RTL name with the bit indices
  and the synthesis suffix removed (``u_capture.g_bank[*].u_acc_bank.forward_word``),
  and the unit is the group's first hierarchy level, or the level itself
  for a name without one.
* A logic or repair cell is shared evenly among the register groups (or
  SRAMs) that its output cone reaches first. A cell whose cone reaches only
  ports or lane pins goes to the registers that drive it. Repair cells are
  those whose names start with the repair's prefixes (``rebuffer``,
  ``split``, ``clone``, ``hold``, ``load_slew``, ``max_length``,
  ``max_cap``, ``input``, ``output``, ``remap``), so the class holds the
  logic that the setup repair rebuilt (``remap``).
* Spares (``spare_*``) are a class of their own, and a spare counts as used
  where an input other than its clock comes from other than a tie cell. At
  the top the class holds the 32 spares that release 1.3's patch uses
  (4.6 uW), the 121 left and their 41 tie cells.

The script fails on a missing file, an unparsed row, a netlist instance
without a row, a cell without Liberty, a register on no traced clock, or a
total more than 0.1% from sign-off's ``power_mw``.

Results
-------

Both tables add up to sign-off's figures, and nothing is unattributed.

.. code-block:: text

   power breakdown of adare_wpc: 132.9771 mW, sign-off 132.9771 mW
     unattributed 0.0000 mW in 0 cells
   PASS power breakdown: 132.9771 mW against sign-off's 132.9771 mW (-0.0000%), table written to build/power_breakdown/adare_wpc.tsv
   power breakdown of adare_lane: 6.9381 mW, sign-off 6.9381 mW
     unattributed 0.0000 mW in 0 cells
   PASS power breakdown: 6.9381 mW against sign-off's 6.9381 mW (+0.0000%), table written to build/power_breakdown/adare_lane.tsv

The classes agree with sign-off's own split. The lane's registers and
spare flops (2.099 mW), logic and repair (3.907 mW) and clock cells
(0.931 mW) are sign-off's ``sequential_power_mw``, ``combinational_power_mw``
and ``clock_power_mw`` to 1 uW. At the top the registers and spare flops
give sign-off's 2.458 mW, and 2 uW that sign-off counts as logic falls in
the clock tree here (logic 1.015 against 1.017 mW, clock 2.684 against
2.682 mW).

=====================================  ========  ======
Top, by class                          mW        Cells
=====================================  ========  ======
SRAM clock pins (18)                   50.933    10
SRAM other pins, read data, leakage    1.382
SRAM ``power.macro_mw``                19.000
lanes, at the lane's sign-off          55.505    8
clock tree ``eng_clk``                 1.881     206
clock tree ``ch_clk``                  0.407     84
clock tree ``sys_clk``                 0.265     38
clock tree ``scan_clk``                0.002     5
clock gates                            0.131     70
registers                              2.419     2,088
logic                                  0.649     6,405
repair                                 0.366     1,978
spares and their tie cells             0.039     194
total                                  132.977
=====================================  ========  ======

Every SRAM clock pin takes 2.830 mW, as in release 1.0. The enables were
high for 10.2% of the workload on each accumulator macro's read port, 1.1%
on its write port and 20.4% on each results macro.

=======================  =======  =========  =========  ============  ========
Top unit                 Regs     Logic and  Clock      Clock tree    Total
                                  repair     gates      share
=======================  =======  =========  =========  ============  ========
``u_capture``            1.494    0.191      0.036      1.229         2.950
``u_broadcast``          0.272    0.407      0.044      0.335         1.057
``u_write_path``         0.193    0.188      0.009      0.242         0.632
``u_regs``               0.221    0.051      0.013      0.238         0.523
``u_results``            0.140    0.169      0.017      0.189         0.514
lanes' clock pins                 0.000      0.001      0.123         0.124
``u_clock_ctrl``         0.068    0.001      0.000      0.047         0.116
``u_eng_target``         0.019    0.008      0.009      0.076         0.111
``u_ch_target``          0.006    0.000      0.003      0.042         0.051
``u_events``             0.008    0.000      0.000      0.006         0.013
spares                   0.039    0.000      0.000      0.027         0.066
=======================  =======  =========  =========  ============  ========

``u_capture`` holds the accumulator macros' own clock buffers (0.30 mW of
its clock tree share) and ``u_results`` the results macros'. The largest
register groups at the top are ``u_capture.g_bank[*].u_acc_bank.forward_word``
(512 flops, 0.680 mW), ``write_samples`` (192, 0.256 mW),
``u_broadcast.lane_bc_data`` (64, 0.138 mW) and ``u_capture.bc_rdata`` (64,
0.125 mW). The bank registers have no clock gate and are clocked on every
``eng_clk`` cycle, although their outputs change in under 1% of the cycles.

==================  =====  =======  =========  =====  =====
Lane group          Flops  Regs     Logic and  Clock  Total
                                    repair
==================  =====  =======  =========  =====  =====
``product``         384    0.941    2.590      0.268  3.800
``accumulator``     160    0.289    0.515      0.128  0.933
``weight``          128    0.314    0.461      0.115  0.889
``samples``         64     0.162    0.084      0.060  0.306
``bc_data_q``       64     0.143    0.045      0.043  0.231
``res_data_q``      40     0.079    0.096      0.028  0.202
weight table,       548    0.002    0.017      0.159  0.178
start state, mode
``pattern_state``   32     0.072    0.049      0.032  0.153
``hold``            160    0.031    0.022      0.053  0.106
other               57     0.041    0.028      0.028  0.098
spares              18     0.024    0.000      0.017  0.042
total               1,655  2.099    3.907      0.931  6.938
==================  =====  =======  =========  =====  =====

The regressor groups are summed over the four regressors. The groups
behind clock gates are clocked in 99.7% of the lane run's cycles, its pass
cycles, and ``res_data_q`` on every cycle. The 52 gates of the weight
table, start state and mode, which open only on a configuration write, sit
on seven leaf buffers of their own, which take 0.107 mW.

Figures for the plan's cuts
---------------------------

The estimates in *Adare-WPC plan*, Power, are computed from these tables.

* An ungated flop that holds its value takes 1.32 uW at TT
  (``forward_word``, 0.678 mW of internal power over 512 flops), nearly all
  of it on its clock pin. A disabled ICGx2 takes 0.42 uW (the lane's six).
* The leaf buffers that serve a group alone are those whose load is at
  least 85% that group's: 7 in the lane's configuration (0.107 mW), 44 for
  the capture banks' registers (0.446 mW) and 27 for ``u_write_path.precomp``
  (0.085 mW). The ten SRAM clock buffers take 0.303 mW.
* In the top's workload the lanes' ``bc_valid`` is high 76.8% of the time,
  and ``res_sel`` bit 0 toggles 0.049 times a cycle and bit 1 0.024 times.
  The lane's own bench drives a random ``res_sel`` on every cycle, which
  changes it on three cycles in four.
* The workload's passes (48 runs of 16 and 17 timed ones, 64 reads each)
  read each accumulator macro on 9.7% of its 64,740 ``eng_clk`` cycles and
  write each results macro on 19.4%, against the activity's 10.2% and
  20.4%, which add the capture's read-modify-write and firmware accesses.

Refused inputs
--------------

``make power-breakdown-bad`` gave the lane's table without its last 100
rows and the table cut inside a row. Both failed:

.. code-block:: text

   FAIL power breakdown: 100 netlist instances have no row in the power table, such as spare_g2_inv_0
   refused as expected: build/power_breakdown_bad/short.log
   FAIL power breakdown: build/power_breakdown_bad/cut.tsv:36814: 3 fields where 6 are expected
   refused as expected: build/power_breakdown_bad/cut.log

A report whose ``power_mw`` was raised by 0.2% failed with ``differs from
sign-off's 133.2430 mW by -0.200% (at most 0.1%)``, and a missing table with
``no file``.

Release 2.0 against release 1.3
-------------------------------

Release 2.0's sign-off (release-2.0, the clean build of commit b77ee88)
reads 84.602 mW for the top and 6.844 mW for the lane. The same script
split its output with ``make power-breakdown-top`` and ``make
power-breakdown-lane`` in that build's folder, and the tables are
``runs/power_02_release20_top.tsv`` and ``runs/power_02_release20_lane.tsv``.
Both add up to sign-off's figures with nothing unattributed.

=====================================  ===========  ===========  ========
Top, by class, mW                      Release 1.3  Release 2.0  Change
=====================================  ===========  ===========  ========
SRAM clock pins, accumulator ``rclk``  22.637       2.302        -20.335
SRAM clock pins, accumulator ``wclk``  22.637       0.196        -22.441
SRAM clock pins, results ``clk``       5.659        1.165        -4.494
SRAM other pins, read data, leakage    1.382        1.379        -0.003
SRAM ``power.macro_mw``                19.000       19.000       0
lanes, at the lane's sign-off          55.505       54.753       -0.752
clock trees                            2.555        2.182        -0.373
clock gates                            0.131        0.145        +0.014
registers                              2.419        2.398        -0.021
logic and repair                       1.015        1.035        +0.020
spares and their tie cells             0.039        0.046        +0.007
total                                  132.977      84.602       -48.375
=====================================  ===========  ===========  ========

The SRAM clock gates save 47.27 mW on the pins. The trees lose the ten
macro buffers of release 1.3 and take the 18 buffers behind the gates,
0.37 mW less in all, and the gates themselves add 0.01 mW. The lane's cut
saves 0.094 mW a lane, 0.75 mW for the eight (*Lane power 01*). The top's
registers, logic and spares move by a few hundredths of a mW with the new
placement.

The SRAM clock check counted, on the workload of the routed release-2.0
netlists, every rising edge of each SRAM clock pin against its port's
accesses (*SRAM clocks 01*). Every edge fell in a cycle with an access and
every access had its edge:

==============================  =====  =======  ========  =====  ============  ============
Pin                             Pins   Cycles   Accesses  Edges  Edges         Accesses
                                                a pin     a pin  without       without edge
                                                                 access
==============================  =====  =======  ========  =====  ============  ============
accumulator ``rclk``            8      64,832   6,596 to  same   0             0
                                                6,614
accumulator ``wclk``            8      64,832   705       705    0             0
results ``clk``                 2      64,832   13,313    same   0             0
                                                and
                                                13,344
==============================  =====  =======  ========  =====  ============  ============

The accumulator read clocks ran on 10.2% of the ``eng_clk`` cycles, the
write clocks on 1.1% and the results clocks on 20.5 to 20.6%, where every
pin of release 1.3 saw every cycle.

Lane, by class, mW: registers and spare flops 2.099 and 2.030, logic and
repair 3.907 and 3.822, clock tree 0.477 and 0.547, clock gates 0.455 and
0.445 (release 1.3 and release 2.0). The accumulator group fell
from 0.933 to 0.853 mW and the product group from 3.800 to 3.740 mW; the
clock tree rose with the lane's new placement.

Not checked
-----------

- The shares of a clock cell follow pin capacitance and leave out wire
  capacitance, and a logic cell is split evenly, not by activity, so the
  unit and group figures are estimates. The class totals are exact.
- A register's power is not split into its clock pin and its data here.
  The clock-pin figure above comes from flops whose outputs hold.
- The lanes count at their own bench, not at the top's activity, so a lane
  cut that acts outside a pass or on ``res_sel`` changes shows only in part
  in sign-off's figure.
- The activity comes from a simulation without cell delays, so glitch power
  is left out, and the SRAM energies are those of the kit's typical-only
  views.
- Release 2.0's capture-mode power was not run: sign-off's workload is the
  compute-mode one.
