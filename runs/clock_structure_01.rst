Clock structure 01: capture skew, eng_clk skew and ch_clk insertion
===================================================================

Own checks 02 (layout of commit a5cb927) failed the clock check on three
items at SS:

.. code-block:: text

   FAIL capture_SS: capture_skew_ps 213.9 > 80
   FAIL capture_SS: eng_skew_ps 110.7 > 100 (u_lane4/g_regressor[2]...pattern_state[1]$_DFFE_PP_/CLK)
   FAIL compute_SS: ch_insertion_ps 351.7 > 350 (u_ch_target.bus_addr[0]$_SDFFE_PP0P_/CLK)

Diagnosis
---------

A flat trace of the accumulator side at SS showed two causes. The first is
in the constraints: ``eng_clk`` was a generated clock with ``-divide_by 1``,
and the timer took its late latency through the clock-to-output of
``u_eng_mux.gate_open`` into the clear gate's enable input, 124 to 145 ps
later than through the clock gate.

.. code-block:: text

   73.68 ^ u_clock_ctrl.u_eng_mux.gate_open$_DFF_NP0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
  160.06 v u_clock_ctrl.u_eng_mux.gate_open$_DFF_NP0_/QN
  217.55 v u_clock_ctrl.u_eng_mux.u_clear_gate/Y (NAND2x1_ASAP7_75t_R)
  ...
  528.92 ^ u_capture.clearing$_SDFFE_PP0P_/CLK

With ``-combinational`` the same layout reads 90.2 ps of capture skew, the
accumulator side at 390.1 to 422.0 ps against the input flops at 331.8 to
337.0 ps, and this was the figure that the flow's clock report had read as
83 ps. The second cause is structural. The engine clock passed the clock
gate, the clear gate, the combining gate and then a test mux of two RVT
NAND2 stages (about 60 ps at SS) that the ``ch_clk`` input flops never see,
so the lanes landed 169 ps after the input flops. The accumulator side then
had no window between the 80 ps capture limit and the 100 ps ``eng_clk``
limit: it needed at most 412 ps for the first and at least 401 ps for the
second, with 32 ps of spread of its own.

Fix
---

* Constraints: ``eng_clk`` is a ``-combinational`` generated clock in compute
  and capture mode (commit 2d4d7a7).
* RTL (commit 7d2784b, the reason being the skew report above): ``scan_clk``
  joins ``eng_clk`` at the mux's combining gate, now a NAND3 whose third input
  is ``scan_clk`` gated by ``test_mode``, and the engine test mux goes. The
  mux's cells, its clock gates and the root test muxes are LVT x2. The RTL
  bench passed all eight runs and the default mutant draw.
* Tree: with the mux 60 ps shorter, the accumulator side hangs four pairs
  deep instead of two, which centres it between the input flops and the
  lanes (commit fe9995a).
* The flow's clock report measures as the own check does and prints each
  segment (commit 91242f6), so each change was judged on the tree database.

Judged on the tree database at SS (placement estimates):

================================  ==========  ==========  ==========
Tree stage                        2 pairs     3 pairs     4 pairs
================================  ==========  ==========  ==========
capture skew                      17.7 ps     38.1 ps     58.7 ps
``eng_clk`` skew                  119.4 ps    98.8 ps     78.3 ps
================================  ==========  ==========  ==========

Hanging the whole top on the early branch (one tree from the mux for every
top sink) put the accumulator side at 470 to 530 ps and the capture skew at
154 ps, and was dropped. A trunk with a repeater every 70 um instead of 140 um
raised the ``eng_clk`` skew to 112.7 ps, and a tree skew target of 10 ps
instead of 20 ps added a level and raised every insertion; both were
dropped.

Result
------

Own clock check on the routed layout of top-route-02 (flat, lanes' parasitics):

================================  ===========  ==============  ============
Figure at SS                      Limit        Own checks 02   top-route-02
================================  ===========  ==============  ============
capture skew                      80 ps        213.9 ps        61.4 ps
capture skew, TT and FF           80 ps        140.7, 100.5    46.1, 39.5
``eng_clk`` skew                  100 ps       110.7 ps        79.6 ps
``eng_clk`` insertion, capture    595 ps       576.1 ps        381.2 ps
``ch_clk`` insertion              350 ps       351.7 ps        333.6 ps
``sys_clk`` insertion             350 ps       337.3 ps        317.8 ps
shortest ``eng_clk`` phase, SS    450 ps       465 ps          464 ps
================================  ===========  ==============  ============

The flow's clock report on the same database reads the same figures (capture
skew 61.4 ps, ``eng_clk`` skew 79.5 ps in capture mode), so the two are now
reconciled. The switch simulation passed at every corner (see *Own checks
03*).
