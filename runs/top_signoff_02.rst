Top sign-off 02: lane views with scan-output arcs
================================================

The third whole run of the top (*Top sign-off 01*) passed 27 of 29 checks.
Crossings and constrained failed on one cause, the lanes' timing views::

    unlisted/compute: 16 crossings from u_lane*.scan_out[1:0] to scan_out[15:0]
    endpoints/compute: scan_out[15:0] unconstrained (also capture and shift)

Each lane's scan outputs pass a gate with ``test_mode`` before their pins,
so that they are 0 outside scan test as the RTL ties them. The views were
written from the lane's compute constraints, where ``test_mode`` is held at
0, so the gate was constant and the views had no arc to ``scan_out``. The
lane's compute constraints now hold ``test_mode`` at 1 when the views are
written (``LANE_VIEWS``), and at 0 otherwise, so the lane's own layout and
sign-off are unchanged. The three views were written again from the routed
lane, one corner a session.

With the new views the same routed top (final DEF ``5d315c38fe657340``,
layout of commit a5cb927) was run whole again::

    SIGNOFF PASS adare_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 01, third run
     - Sign-off 02
   * - checks passed
     - 27 of 29
     - 29 of 29
   * - setup slack
     - 16.7 ps
     - 16.7 ps
   * - hold slack
     - 7.7 ps
     - 7.7 ps
   * - timed endpoints
     - 19,338
     - 19,386
   * - power on the workload
     - 132.7 mW
     - 132.7 mW

The figures were recorded in ``runs/signoff.csv``. The project's own
scripts still miss the capture-mode skew, the ``eng_clk`` skew, the
``ch_clk`` insertion, flat setup from a scan input and the routed
utilization (*Own checks 02*); they stand in ``signoff/pending``.

Note that the lane's layout stages hash its compute constraints, so the next
``make`` rebuilds the lane and the top from synthesis, although the change
only reaches the view step. The layouts judged here were built before it.
