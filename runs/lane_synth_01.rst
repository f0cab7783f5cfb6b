Lane synthesis 01: regressors per lane
======================================

The first synthesis of the lane set the number of regressors. The plan
estimates a lane at 22,000 cells and lets ``REGRESSORS`` take 3 or 4,
whichever comes nearest. The lane RTL of commit 535625a was synthesized by
the flow of commit 1c2d6de (``make synth-lane``) at the slow corner in LVT
with clock gating, once as committed and once with a copy of the package
set to 3, kept outside the repository. The synthesis summaries are in
``tools/excerpts/lane_synth_01.txt``.

.. list-table::
   :header-rows: 1

   * - REGRESSORS
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Cells without clock gating
   * - 4
     - 10,030
     - 1,637
     - 141
     - 1,472.1
     - 12,314
   * - 3
     - 7,707
     - 1,284
     - 109
     - 1,127.4
     - 9,504

The counts without clock gating come from trial runs of the same script
with gating off, made before the flow was committed.

Decision
--------

``REGRESSORS`` stays at 4, the top of the accepted range, since neither
value reaches the estimate. A lane holds about 45% of the planned cells,
so its outline comes out near 53.6 x 54.0 um instead of the plan's
67 x 69 um (see lane placement 01), and the lane array of the top shrinks
accordingly. Nothing was added to the lane to reach the estimate.

Both builds miss the compute period by 12 to 13 ps in the synthesis
estimate of the layout. The latest path in that estimate is the result
register to its output port (``res_data_q`` to ``res_data``), which the
lane's constraints give 30% of the period.
