Speed grade 01: ch_clk and capture-mode eng_clk at 941 ps
==========================================================

Release 3.0 times ``ch_clk`` and the capture mode's ``eng_clk`` at 941 ps,
where release 2.0 timed them at 1176 ps. This record compares the two
releases path class by path class, gives the NRZ input window at both
corners, and records the layout trials that led to the fix.

The release 2.0 figures come from its routed top (final DEF
``788fb17787a7a9ab...``) timed against release 2.0's constraints and against
the 941 ps ones (speed-grade-01-base). The release 3.0 figures come from the
routed top of commit b8d20bd (speed-grade-01-spine-105, the layout that the
release's sign-off record was taken on). Both were timed in OpenROAD on
sign-off's own extraction, layout and Liberty, with ``SIGNOFF_MODE`` set, by
class of start and end point; single paths were reported with ``-format
full_clock_expanded``.

Path classes at SS
------------------

Worst setup slack of each class, in ps. Compute mode reads the same
figures for the ``ch_clk`` classes, since ``ch_clk`` moved to 941 ps there
too.

=============================================  ==========  ==========  ==========
Class, capture mode                            2.0, 1176   2.0, 941    3.0, 941
=============================================  ==========  ==========  ==========
NRZ inputs to ``nrz_in`` and ``gate_in``       +185.5      -49.5       +26.8
ADC inputs to the capture input flops          +343.4      +108.4      +112.5
write path, register to register               +547.9      +312.9      +336.5
write-symbol outputs                           +352.3      +117.3      +107.8
``ch_rst_n`` to ``wr_gate`` and ``wr_trans``   +178.1      +178.1      +126.6
capture input flops to the accumulator side    +334.1      +99.1       +142.7
read-modify-write of the accumulator macros    +263.4      +28.4       +18.7
mux clear gate, falling-edge launch            +430.1      +312.6      +297.7
mux and its synchronizers, ``sys_clk`` side    +184.9      +184.9      +129.8
bridge, channel side                           +479.0      +244.0      +265.5
activity detector toggle                       +790.4      +775.1      +747.1
``eng_clk`` to the lanes and the broadcast     +316.8      +153.5      +174.7
=============================================  ==========  ==========  ==========

The read-modify-write binds release 3.0 in capture and compute mode, as it
bound release 2.0's compute mode. Sign-off read the top at +18.7 ps setup
and +2.4 ps hold, hold at FF in shift and scan capture on ``scan_in[13]``
into lane 6, a port path that the speed grade does not touch.

Shift reads +93.9 ps setup at SS (the mux's clear chain into the register
block, bounded at 941 ps) and scan capture the same. Scan capture, new in
release 3.0, met hold at SS (+11.1 ps) and FF (+2.4 ps).

NRZ input window
----------------

With :math:`d` the pin-to-flop path, :math:`c` the flop's clock and :math:`r`
the reference register's, in ps (worst endpoint at each corner):

=================  ======  ======  ======  ======  ======  ========
Layout, corner     d       t       c       r       c - r   Slack
=================  ======  ======  ======  ======  ======  ========
2.0, SS setup      221.1   17.5    261.4   328.3   -66.9   -49.5
2.0, FF hold       96.4    5.2     214.5   164.3   +50.2   +31.1
3.0, SS setup      138.3   23.7    248.6   315.8   -67.2   +26.8
3.0, FF hold       65.3    6.4     193.0   153.4   +39.6   +9.3
=================  ======  ======  ======  ======  ======  ========

In release 2.0 three hold cells (148 ps at SS, 62 ps at FF) met hold at FF
with 31 ps to spare. In release 3.0 the flops stand on the spine, 105 to
113 um east of their pins. The wire from the pin, rebuffered by a pair of
inverters, and one HB1 hold cell (25 ps at SS, 11 ps at FF) give the delay.
Scan capture reads the NRZ inputs' hold at FF at +15.7 ps, against
``scan_clk``'s reference.

Trials
------

Each trial was laid out from the floorplan to the final DEF and timed by
``signoff run --only timing``. The branch trials gave the five flops a
clock branch of their own from the ``ch_clk`` root pair: a trunk of inverter
pairs along the spine's axis at the given step, an optional hold-buffer cell
as clock delay, and a stack of pairs beside the flops. The spine trials
placed the flops in a region on the spine and left their clock to the
spine's tree. E, F and G ran on release 2.0's RTL, the rest on release 3.0's.
The scripts were uncommitted variants of the commit named in the run table.

======================  ==================================  ========  ========  ===========================
Run                     Structure                           Setup     Hold      Verdict
======================  ==================================  ========  ========  ===========================
branch-e                140 um steps, HB2, one pair         -2.2      +6.2      NRZ setup
branch-f                140 um steps, HB1, one pair         -3.4      +5.2      NRZ setup
branch-g                140 um steps, one pair              +11.8     +6.2      port skew 58.4 over 47.05
branch-x1               70 um steps, HB3, one pair          -0.2      -16.1     NRZ setup and hold
branch-x2               140 um steps, HB2, one pair         -6.6      -2.1      NRZ setup and hold
branch-x3               70 um steps, HB2, one pair          -20.5     -4.6      NRZ setup and hold
spine-35                flops at 35 to 43 um                -0.8      +4.8      NRZ setup
spine-55                flops at 55 to 63 um                +4.7      +5.2      passed
spine-80                flops at 80 to 88 um                +14.7     +5.3      passed
spine-105               flops at 105 to 113 um              +18.7     +2.4      passed, NRZ at +26.8
spine-130               flops at 130 to 138 um              +14.0     +5.9      passed
======================  ==================================  ========  ========  ===========================

Three earlier branch trials (60 and 40 um steps, with HB2, HB1 or none)
stopped in the tree stage, where hold repair could not meet the NRZ inputs'
hold (-16.8 to -25.2 ps) without taking setup.

Every branch lost the window to the same two effects. The reference's
clock is taken late at SS and early at FF, the flop's early at SS and late
at FF, with no reconvergence credit against a reference pin, so a ps of
clock delay added to the flops costs 0.8 to 0.9 ps of hold at FF. A hold
cell's delay at SS is 2.1 to 2.4 times its delay at FF. Sign-off's port-skew
check then held the flops within 47 ps of the ``ch_clk`` port registers'
mean, so they could not be clocked early enough to need no hold delay
(branch-g). Wire delay is the same at every corner, so a hold delay in wire
costs about its own length in setup. The further east the flops, the more
wire and the less hold cell; at 130 um the router buffered the wire and the
gain turned.

Clocks
------

The own clock check on the release 3.0 layout (flat, with the lanes'
parasitics, late arrival):

=======================================  ==========  ============  ============
Figure                                   Limit (ps)  2.0, SS (ps)  3.0, SS (ps)
=======================================  ==========  ============  ============
``eng_clk`` skew over every sink         100         93.4          92.2
``eng_clk`` insertion                    595         392.8         385.2
``sys_clk`` insertion, skew              350, 80     326.1, 13.3   318.3, 13.1
``ch_clk`` insertion, skew               350, 80     339.3, 27.5   333.1, 30.9
capture-mode skew                        80          50.1          48.1
=======================================  ==========  ============  ============

Fixes and what they gained
--------------------------

* The NRZ flops on the spine with their hold delay in wire: NRZ setup at SS
  from -49.5 to +26.8 ps, hold at FF +9.3 ps.
* The ``OVERFLOW`` event at most every second cycle: no overflow pair lost
  at 930 ps over four seeds of the crossing checks, where the old pulse lost
  6 of 600 (``make check-grade-overflow-bad``).
* The power workload at 941 ps, through a wrapper that sets the locked
  bench's ``ch_clk`` period: sign-off's power check passed at 84.9 mW
  (release 2.0 read 84.6 mW with its workload at 1176 ps).

Switch simulation at 941 ps
---------------------------

The grade switch bench ran on release 3.0's final netlists with ``ch_clk``
at 941 ps. The shortest ``eng_clk`` phases at the lanes were 461, 463 and
460 ps at SS, TT and FF. At TT the two clocks drifted through the window of
``u_capture.toggle_previous`` while ``eng_clk`` ran from ``sys_clk`` before
the first switch, 38 setup violations on D that the switch timing check
first judged forbidden. That register and ``valid_previous`` take the
capture input flops' data across a crossing that sign-off lists as static
in compute mode, and the capture ignores their values until it is armed on
``ch_clk``, so they now form a class of their own, allowed on D alone
(commit a1d481c). The same report fails without the class.

Not run or left open
--------------------

Capture-mode power at 941 ps was not run. The 930 ps gate-level switch run
is kept as a record only, outside the own checks (*Grade benches 01*). The
clock figures at TT and FF are in the own check's report and not repeated
here.
