Spare cells 01: spare groups at both levels
===========================================

Release 1.2 adds spare gates and flops to both levels, as *Adare-WPC plan*,
Spare cells, lays out. This record gives the builds that led to the flow's
present order, what each showed, and the spares of the release build.

First build: spares after global placement
------------------------------------------

The first build (commit dea19ce) added the groups at the start of the
repair stage, after global placement, with each spare flop's clock pin on
its clock's root net. Sign-off passed the lane (setup +49.5 ps, hold
+7.0 ps). At the top it failed ``electrical`` on ``test_mode``'s branch to
four lanes (0.43 ns against 0.32 ns at ``load_slew4105/A``), and the own
checks found three faults that the spares had caused:

* The four west groups, planned inside the west band, were legalized to
  x 19.7 to 22 um, outside it, because the band is a placement region and
  the spares were not its members. Register-block flops then stood up to
  17.7 um from a group.
* Three spare flops on the ``sys_clk`` tap and four on ``ch_clk`` were
  sinks of the tree builder. The ``sys_clk`` tap's tree took a second
  level, and ``sys_clk`` and ``ch_clk`` insertion rose by about 25 ps, to
  345.4 and 362.5 ps, over the 350 ps limit for ``ch_clk``.
* Two edge-strip groups put flops on ``ch_clk`` beside a lone port flop,
  which drew branches of the tree to the die's edges.

Spares joining their placement region, a flop only where four registers of
its clock lie within reach, and spare flops taken off the tree and hung on
leaves after it (commit a032e3a) left ``sys_clk`` at 345.4 ps and
``ch_clk`` at 358.0 ps. The tree still had its second level: the spare
groups had taken the sites where the hand-built cells of the trees go, and
a ``ch_clk`` root inverter was legalized 22 um from its place in the bank
channel (265.5, 46.7 against 248.6, 61.3 um in release 1.1).

Present order: spares after the clock trees
-------------------------------------------

Since commit 4d30ea9 the spares go in at the end of the clock-tree stage,
after its hold repair. Every other cell is held while they are legalized
into free sites, and the stage stops if any of them moved. Placement and
trees up to that point are those of the design without spares. Spare flops
hang on the nearest ungated leaf of their clock.

The top's first cover at this point had a 15 um radius and placed one
group's centre in the 0.86 um gap between the lane array and the first
macro column, where legalization moved its cells 7.5 um; a hold buffer in
the street above then stood 16.8 um from the nearest group. The cover now
uses 14 um, keeps group centres off the blocks and 1 um clear of each
macro, and the floorplan check passes.

Clock figures with spares after the trees
-----------------------------------------

With the spares after the trees the top's own placement and trees were
still not release 1.1's, because the lane's timing views changed with the
lane's spares and the top's timing-driven placement followed them. The
build of commit 58384f4 passed the floorplan check and sign-off's timing
and electrical checks, but missed two clock limits:

.. code-block:: text

   FAIL compute_SS: ch_insertion_ps 366.5 <= 350 (u_write_path.precomp[11][5]$_SDFFE_PP0P_/CLK)
   port_skew/compute/SS/sys_clk fail 0.04821 ns (at most 0.04705), u_regs.reg_rdata[31]$_DFFE_PP_/CLK at 0.3095, mean 0.2613; 21 of 81 port registers over

The latest ``ch_clk`` registers stand in the north strip, about 190 um
from the ``ch_clk`` root pairs beside the test mux. In release 1.1 the
second pair had been legalized 20 um west into the bank channel, which
shortened the tree below it; here it stayed beside the mux. Each attempt
below was built from the same placement in a worktree of its own, and the
own clock check was run on the routed result (SS, compute and capture):

The attempts, in order. Figures are the own clock check's worst at SS with
the 5% derate (limits: insertion 350 ps, capture skew 80 ps); "sign-off"
is ``signoff run --only clocks,slack,electrical`` on the same layout. The
worktrees' build folders were not kept.

====  ===============================================  ==========  ==========  ========  ==========================
Try   Change from the build of commit 58384f4           ch_clk      sys_clk     capture   other
                                                        insertion   insertion   skew
====  ===============================================  ==========  ==========  ========  ==========================
c     none                                              366.5       336.4       57.0      sign-off: ``sys_clk`` port
                                                                                          skew 48.2 ps, fails
d     last ``ch_clk`` root pair at the mean x of its    320.5       350.9       110.2
      registers on the spine's axis
e     d, with the tree builder's skew limit at 10 ps    334.3       356.1       113.3
f     ``ch_clk`` split: capture input flops on the      322.7       366.2       157.1
      root pairs (two), the rest on a pair at the
      spine's middle
g     f with five root pairs                            328.5       362.0       95.1
h     f with six root pairs                             338.8       358.0       78.6      sign-off passes
i     three accumulator-side pairs and one              --          --          --        global route missed setup
      ``ch_clk`` root pair                                                                by 47.7 ps; stopped
j     five accumulator-side pairs, d                    --          --          137
k     h, with buffers at most 60 um apart               --          --          --        ``sys_clk`` tap tree 110
                                                                                          to 124 ps, ``eng_clk`` 175
                                                                                          to 214 ps; worse, stopped
l     c and h with the tree builder told not to         as c, h     as c, h     as c, h   every figure of the own
      delay a tree for another's hold                                                     clock check as in c and h
m     h, each tap's tree built in a call of its own     338.5       343.2       77.6      all own items pass;
                                                                                          sign-off: port skew
                                                                                          49.1 ps, fails
n     m, with the register port's 81 flops on a         337.2       366.4       77.2
      ``sys_clk`` tap of their own
o     m, ``sys_clk`` tree's skew limit 0 / 10 ps;       338.5 /     343.2 /     77.6 /
      every tap's at 0                                  336.5 /     363.3 /     80.5 /
                                                        335.7       351.6       80.9
p     m, ``sys_clk`` trunk at twice the width and       --          --          --        the router keeps the least
      spacing                                                                             width on these layers;
                                                                                          stopped at its warning
q     every root pair in the east edge strip's          302.4 /     340.4 /     94.3 /    east spare reach 16.1 um
      region, on h / on m                               307.9       327.3       92.7      (limit 15 plus 1 of
                                                                                          legalization)
r     h, with only the ``sys_clk`` root pair in the     337.0       335.9       78.1      sign-off passes, hold
      region                                                                              +2.4 ps
====  ===============================================  ==========  ==========  ========  ==========================

Two mechanisms decided it. The ``sys_clk`` pin stands at the east edge and
the register block in the west band, so the clock runs about 250 um. The
root test mux sits in the east edge strip, which is a placement region; the
root pair added beside it was not a member of the region's group, and
legalization put its two inverters 12 um west and 12 um south of the mux,
25 um apart. Joining the pair to the region (try r) took 22 ps off
``sys_clk`` insertion. The ``ch_clk`` root pairs had the same spread, but
their delay is what brings the capture input flops level with the
accumulator side: with every pair in the region (try q) the capture skew
rose to 94 ps, so they stay as they are.

Sign-off's port skew check reads the register port's 81 flops against the
mean arrival of the clock's registers, which it gave as 265.2 ps in try m.
The own report puts the glitch-free mux's 32 ``clear_delay`` flops, which
run on the port clock beside the pin, at about 53 ps, and the tree's
registers at 300 to 330 ps, so the mux's flops alone take about 40 ps of
the 47.05 ps limit, and a ``sys_clk`` tree with 16 ps of spread fails it. A
balanced tree (trees built in one call, try h) passes, and the region fix
makes room for its latency. The register port's own tap (try n) built a
deeper tree for its flops and failed insertion.

The release keeps try r, with the routed repair's hold margin raised from
5 to 8 ps (*Adare-WPC plan*, Repair): own clock figures as r, sign-off hold +4.9 ps.

``runs/runs.csv`` holds the sign-off figures of tries c and r as
spare-cells-01-c and spare-cells-01-r.

Spares of the release build
---------------------------

Release 1.2 (commit 70c6c86, *Release 1.2*) carries these spares, as its
floorplan checks report them on the final layouts:

.. code-block:: text

   lane  9 spare groups, 117 spares and 9 tie cells (inv 18, buf 9, nand2 18, nor2 18, aoi21 9, oai21 9, xnor2 9, ao22 9, dff 18, tie 9), 16.7 um2
         spare groups hold 1.12% of the level's 11220 cells and 0.97% of its 1716.2 um2 of cells
         utilization without spares 0.638, spares 0.006
   top   41 spare groups, 153 spares and 41 tie cells (inv 41, buf 6, nand2 41, nor2 7, aoi21 7, oai21 7, xnor2 7, ao22 7, dff 30, tie 41), 23.5 um2
         spare groups hold 1.75% of the level's 11068 cells and 1.38% of its 1707.8 um2 of cells
         utilization without spares 0.508, spares 0.002
         30 spare flops on ungated clocks (eng_clk 23, ch_clk 4, sys_clk 3)
         spare reach west 14.0 um, spine 14.1 um, east 15.8 um, north 13.7 um, south 14.0 um

Against the synthesized cells that the plan counts, the lane's 117 spares
are 1.17% of 10,030 and the top's 153 are 1.78% of 8,578. The top has three
fewer groups than the planning run's 42, because its placement changed
with the lanes' views. Every cell that stood when the groups were chosen
lies within 15.8 um of a group's cells, in the east edge strip
at the worst, against the check's 15 um and 1 um of legalization. The
routed repairs added 554 cells after the groups at the top, the farthest
14.2 um from a group, and 20 in the lane, the farthest 10.0 um; these are
reported and not judged.
