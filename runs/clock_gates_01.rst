Clock gates 01
==============

The mux and register-block change of release 4.1 (*Adare-WPC plan*,
Glitch-free mux and Activity detector) moved the top's placement, and the
first layouts of both tops missed clock limits that release 3.0 and 4.0 had
met with the same flow. Each build below ran from a clean stage after the
change named, with the lane unchanged (``20f5b765...``), and was judged by
the own clock check (``make check-clock-trees``) at SS. Builds 2 and 4 were
stopped before routing.

``adare_wpc``:

=====  =============================================  ======  =======  =======  ==========================
Build  Change                                         eng     sys      capture  Result
                                                      skew    insert.  skew
=====  =============================================  ======  =======  =======  ==========================
1      the RTL change, release 4.0's flow             103.8   346.4    57.1     fails eng_clk skew
3      pair rule, results macros three levels up      92.9    354.2    59.4     fails sys_clk insertion
5      gates moved by CTS to their registers' centre  112.0   312.4    41.9     fails eng_clk skew
6      gates and tree buffers join regions            103.5   330.3    45.1     fails eng_clk skew
7      a BUFx4f after the accumulator pairs           69.6    318.8    78.3     passes, kept
8      a BUFx12f in its place                         81.8    322.1    120.3    fails capture skew
9      four accumulator pairs, no buffer              --      --       --       hold -15.2 ps at global route
=====  =============================================  ======  =======  =======  ==========================

``adare_wpc_sq``:

=====  =============================================  ======  =======  =======  ==========================
Build  Change                                         eng     ch       capture  Result
                                                      skew    skew     skew
=====  =============================================  ======  =======  =======  ==========================
1      the RTL change, release 4.0's flow             453.6   71.8     44.9     results macro 1 on the
                                                                                inverted clock
3      pair rule, results macros two levels up        121.0   75.9     33.8     fails eng_clk skew
5      gates moved, results macros one level up       95.1    92.5     31.0     fails ch_clk skew
6      gates and tree buffers join regions            94.5    48.3     53.6     passes, kept
=====  =============================================  ======  =======  =======  ==========================

Causes
------

In ``adare_wpc``'s build 1 the results macro 1's clock arrived at 393.7 ps,
12 ps after the latest lane register and 66 ps later than in release 3.0.
The tree below ``eng_clk_rest`` had grown from 126-147 ps to 176-193 ps of
latency (2,651 to 4,779 um of wire), because the placement had spread the
broadcast and engine-target registers to both edges, and the macro's gate
hangs two levels above its registers' nearest leaf with 60 um of wire to the
macro.

In the derivative's build 1 the same rule counted each inverter as a level
and stopped on ``eng_clk_rest_1_n``, the net inside a pair: results macro 1
was clocked on the inverted ``eng_clk`` and arrived at 747.6 ps, and
sign-off's equivalence and RTL checks failed on its clock pin::

   fail registers: 1 of 2113 registers' next states differ from the synthesised netlist: u_results.u_res_ram1.u_gate.u_icg
   fail macros: 1 of 2254 macro inputs differ from the synthesised netlist: u_results.u_res_ram1.u_macro/clk

A pair now counts as one level. Two levels up from the derivative's results
macros is then the pair above the one that drives their registers' leaves,
121 ps early (build 3), so the derivative takes one level. ``adare_wpc``
takes three, which put the results macros at 329 ps.

In ``adare_wpc``'s build 3 ``sys_clk`` insertion read 354.2 ps at the idle
count of the activity detector. Its synthesis clock gate, ``clockgate$_1``,
stood at (24.1, 124.7) um, 51.5 um from its four registers in the west
band: the gate's name belongs to no unit, so it joined no placement region,
and legalization put it outside the band's box, where the tree ran to it and
back. Build 5 moved every gate over 20 um from its registers' centre before
the trees were built. That moved 37 gates, several of whose registers spread
over 100 um, and the eng_clk trees behind them shifted by up to 30 ps. Build
6 instead lets a gate whose registers all belong to a region join that
region at the floorplan.

In the derivative's build 5 ``ch_clk`` skew read 92.5 ps at
``u_capture.in_sample[23]``. The root buffer of the tree below the capture
input flops' pair, ``clkbuf_0_ch_clk_root_7``, stood at (146.5, 60.2) um,
64 um from the pair and from the flops, because the tree builder had put it
in the region by the south pins, to which it did not belong. From build 6 a
tree buffer in a region's box joins that region.

Build 6 left ``adare_wpc``'s accumulator side 103.5 ps before the latest
lane register (``u_capture.u_acc_ram3.u_macro/rclk`` at 279.4 ps) and its
input flops 45.1 ps before the accumulators. A BUFx4f after the side's
three pairs delayed it by 33 ps (build 7). A BUFx12f changed the tree that
the builder made below the tap and put the accumulators 120.3 ps after the
input flops (build 8). A fourth pair without a buffer left
``u_write_path.nrz_in[1]`` 15.2 ps short of hold at global route, which the
repair could not mend (build 9); that build was not traced further.

Result
------

Build 7 was rebuilt with the committed settings to the same final DEF,
``c0c5c8b65a77fde2...``. Capture skew there is 78.3 ps at SS, within the
80 ps limit and over the plan's 75 ps aim. The derivative's build 6 is the
released layout.
