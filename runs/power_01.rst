Power 01: what the top's power and static drop count for the SRAMs
===================================================================

The top's sign-off of release 1.0 (commit dff4d34) reports 132.6 mW for the
compute-mode workload at TT, of which 126.0 mW in macros, and a static drop
of 1.00%. The eight lanes account for 54.7 mW of the macros, which leaves
71.3 mW for the ten SRAMs, where the plan counts 19 mW. This run reads the
power run's per-instance file of that sign-off and the inputs behind it, and
estimates the drop with the SRAMs at the plan's figures alone. No layout,
setting or limit was changed.

Cause
-----

The power run (``build/signoff/adare_wpc/power/instances.tsv``, workload
``test=workload``, 61,546 ns, mode compute, corner TT) charges each SRAM what
its Liberty view gives. Both views in the kit carry 1.345 pJ of internal
energy for each rising and each falling edge of a clock pin, with no
condition on the enables, 0.013 pJ for the other input pins and 128.9 uW of
leakage. The simulated activity has every SRAM clock pin at 2.104 x 10^9
edges per second (duty 0.500), one rise and one fall on every ``eng_clk``
cycle over the whole workload, a mean period of 0.951 ns. Each clock pin
thus costs 1.345 pJ x 2.104 x 10^9 /s = 2.830 mW. A two-port macro has two,
a single-port macro one. The 18 clock pins give 50.93 mW of the SRAMs'
52.31 mW. Sign-off then adds ``power.macro_mw`` (2.0 and 1.5 mW, from
``signoff/adare_wpc.limits.toml``) to each instance, which gives 71.31 mW.

The lanes' timing views carry no power, so the power run has 0 for each lane,
and sign-off counts each at the 6.842 mW of the lane's own sign-off
(``test=workload,seed=8``, ``eng_clk`` at 0.942 ns, TT).

.. code-block:: text

   power    total   132.6 mW on the run test=workload, mode compute, corner TT
   note     each adare_lane counts with the 6.842 mW of its own run
   ir       drop/VDD  0.99186 % (at most 2), 6.94 mV at u_capture.u_acc_ram7.u_macro (268.25, 108.144)
   ir       drop/VSS  1.0031 % (at most 2), 7.02 mV at u_capture.u_acc_ram7.u_macro (268.25, 107.76)

Power by instance, in mW. The internal, switching and leakage columns are
the power run's. The IR check takes each instance at the charged power, as
a current at the 0.7 V supply.

================================  ========  =========  =======  ========  ==========  =======  ========
Instance                          Internal  Switching  Leakage  Liberty   macro_mw    Charged  Current
                                                                total                          (mA)
================================  ========  =========  =======  ========  ==========  =======  ========
``u_capture.u_acc_ram0.u_macro``  5.662     0.010      0.129    5.801     2.0         7.801    11.14
``u_capture.u_acc_ram1.u_macro``  5.662     0.009      0.129    5.800     2.0         7.800    11.14
``u_capture.u_acc_ram2.u_macro``  5.662     0.005      0.129    5.796     2.0         7.796    11.14
``u_capture.u_acc_ram3.u_macro``  5.662     0.006      0.129    5.797     2.0         7.797    11.14
``u_capture.u_acc_ram4.u_macro``  5.662     0.008      0.129    5.799     2.0         7.799    11.14
``u_capture.u_acc_ram5.u_macro``  5.662     0.008      0.129    5.799     2.0         7.799    11.14
``u_capture.u_acc_ram6.u_macro``  5.662     0.008      0.129    5.799     2.0         7.799    11.14
``u_capture.u_acc_ram7.u_macro``  5.662     0.008      0.129    5.799     2.0         7.799    11.14
``u_results.u_res_ram0.u_macro``  2.831     0.001      0.129    2.961     1.5         4.461    6.37
``u_results.u_res_ram1.u_macro``  2.831     0.000      0.129    2.960     1.5         4.460    6.37
``u_lane0`` to ``u_lane7``, each  3.675     3.154      0.013    0         lane's run  6.842    9.77
ten SRAMs                         50.959    0.064      1.289    52.311    19.0        71.311
eight lanes                                                     0                     54.733
top cells                         3.781     2.778      0.023    6.582                 6.582
whole top                                                                             132.627
================================  ========  =========  =======  ========  ==========  =======  ========

The lanes' internal, switching and leakage figures are those of the lane's
own run. The switching power of an SRAM is that of the read-data nets that
it drives. The internal power of an SRAM that is not on its clock pins is
1.5 to 3 uW. Each SRAM's own clock buffer (20 to 32 uW) is counted with the
top's cells. Note that the top's ``internal_power_mw`` figure of 54.74 mW is
the SRAMs' and the top cells' internal power, and holds nothing of the lanes,
although it is close to their 54.73 mW.

Estimate with the plan's figures
--------------------------------

``make ir-routed-top`` (``flow/power.mk``, ``flow/adare_wpc/ir_routed.tcl``)
reads the routed top, ``build/adare_wpc/final.odb``, which is the layout of
the signed-off ``final.def``. It gives every instance its row of the power
run, the lanes the lane's sign-off power, and the SRAMs 2.0 and 1.5 mW in
place of their rows. Both nets are fed over their 26 M7 pin shapes, as
sign-off feeds them, at 0.7 V. It was run with ``make -f Makefile -f
flow/power.mk -o build/adare_wpc/final.odb THREADS=3 ir-routed-top``, and
once more with the SRAMs charged as sign-off charges them
(``TOP_IR_ROUTED_SRAM_W=`` and ``TOP_IR_ROUTED_ADDED_W`` set to the two
``macro_mw`` values). Each run takes about a second, and two runs, at 3 and
6 threads, gave the same report.

.. code-block:: text

   power_mw cells 6.582
   power_mw fakeregfile_128x64 16.000
   power_mw adare_lane 54.733
   power_mw fakeram_256x64 3.000
   power_mw total 80.316
   VDD worst_drop_mv 5.93 drop_pct 0.85 at u_capture.u_acc_ram3.u_macro_clock_buffer (248.1300, 78.5700), fed over 26 pin shapes on M7
   VSS worst_drop_mv 6.79 drop_pct 0.97 at clkbuf_leaf_34_eng_clk_acc_3 (249.7500, 54.5400), fed over 26 pin shapes on M7

================================  =========  ========  ================  ================
SRAMs charged                     SRAMs      Top       VDD drop          VSS drop
================================  =========  ========  ================  ================
as sign-off, sign-off's solver    71.3 mW    132.6 mW  0.99%, 6.94 mV    1.00%, 7.02 mV
(release-1.0)
as sign-off, ``ir-routed-top``    71.3 mW    132.6 mW  1.21%, 8.50 mV    1.24%, 8.65 mV
plan alone, ``ir-routed-top``     19.0 mW    80.3 mW   0.85%, 5.93 mV    0.97%, 6.79 mV
================================  =========  ========  ================  ================

The signed-off figure is sign-off's 1.00%. The estimate at the plan's figures
is 0.97%, down from 1.24% by the same estimate at sign-off's powers. With the
SRAMs at 2.0 and 1.5 mW the worst point leaves the east accumulator macros
for the clock buffers among them.

On the same powers and sources the estimate reads 8.50 mV on VDD where
sign-off reads 6.94 mV. The two solvers spread a block's current over its
supply pins differently. The estimate reports the lanes 0.8 to 1.2 mV below
the supply and the accumulator SRAMs 6.9 to 8.5 mV, where sign-off has 5.7
to 6.8 mV and 5.2 to 6.9 mV. A single diagnostic run of the open solver on ``final.def``, with the
same per-instance powers and the pins as sources, gave 6.94 mV, so the gap
lies in the solvers and not in the inputs. It was not settled which solver
is nearer the truth.

The estimate must fail when it cannot run. Each of these inputs stopped
``make`` with exit status 2 and left no report:

.. code-block:: text

   power table cut to 60,000 rows   Error: ir_routed.tcl, 74 ... has no row for _09917_ (INVx1_ASAP7_75t_L)
   one power written as nan         Error: ir_routed.tcl, 29 ...:118690: cannot read 'u_results.u_res_ram0.u_macro ... nan'
   a master not in the design       Error: ir_routed.tcl, 82 the database has no instance of fakeram_512x64
   supply written as nan            Error: ir_routed.tcl, 96 SUPPLY_V: cannot read 'nan'
   lane report without power_mw     KeyError: 'power_mw'
   missing power table              make: *** No rule to make target '.../none.tsv', needed by 'ir-routed-top'.  Stop.

The first run of the nan case passed, because Tcl reads nan as a number; the
script now takes only plain decimals. The log check refused the layout tool's
warning that the LEF gives M8, M9, Pad and V9 no resistance, which
``tools/log_rules.txt`` now allows, since the top has no wires or vias above
M7.

Not checked
-----------

- The SRAMs have no layout and typical-only views, so every SRAM figure here
  is an estimate, the plan's 2.0 and 1.5 mW included.
- The lanes count at their own workload, not at the top's activity.
- The drop was solved at 0.7 V only, as sign-off solves it, and not at 0.63 V.
- Current density, dynamic drop and the drop inside a lane added to the top's
  were not examined.
- The SoC-level effect of counting 71.3 mW for the SRAMs (package, supply
  budget) was not assessed.
