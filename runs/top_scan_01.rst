Top scan 01: the top's own chains held at 0 outside scan test
=============================================================

The lanes' chains reached their outputs through an AND gate with
``test_mode``, so ``scan_out[15:0]`` were 0 in operation as the RTL ties them.
The top's own chains 16 to 19 ended on a plain buffer, so ``scan_out[19:16]``
followed their last flops in operation, and their output budgets timed
paths that the SoC never uses.

The top's chain stitching (``flow/adare_wpc/global_place.tcl``) now puts the
same AND2x2 gate with ``test_mode`` ahead of each chain's output buffer
(commit 11d70fd), and the tree stage's check for registers on port paths
already follows AND2 cells. The routed top of top-route-02 holds
``scan_out_gate_16`` to ``scan_out_gate_19``, each with ``test_mode`` on its B
input.

=========================================  ====================  ====================
Figure                                     commit a5cb927        top-route-02
=========================================  ====================  ====================
chains whose ``scan_out`` ``test_mode``    0 to 15               0 to 19
holds at 0
scan shift simulation                      20 chains, 883        20 chains, 883
                                           cycles, passed        cycles, passed
=========================================  ====================  ====================

The scan shift simulation runs with ``test_mode`` at 1 and so shows the
chains through the gates. That ``scan_out[19:16]`` read 0 with ``test_mode``
at 0 was read from the netlist, not simulated.
