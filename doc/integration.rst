Adare-WPC integration
=====================

Adare-WPC is a hard block of the read-channel SoC, built in ASAP7 as the top
level ``adare_wpc``. The top contains ten SRAM macros (eight
``fakeregfile_128x64`` and two ``fakeram_256x64``) and eight placed copies of
one hardened partition, ``adare_lane``. Its ports and registers are specified
in *Adare-WPC interface*, and its structure in *Adare-WPC plan*. The die is
275.616 x 127.980 um (top-route-02), fixed at RTL freeze (*Adare-WPC plan*,
RTL freeze), and the block routes on M1 to M7.

Every measured figure below names the run that gave it. Release 4.2
(release-4.2) mends two kinds of break of the kit's rules in release 4.1's
GDS: a V5 enclosure fault where the power grid drew M5 straps into a row
piece too narrow for them, and signal wires too close to the short sides
of the supply via stacks' M3 pads (*Adare-WPC plan*, Power grid; *Kit
rules 01*). ``adare_wpc``'s placement and clock trees are release 4.1's,
and the derivative is placed anew. Release 4.1
(release-4.1) mended the glitch-free mux's forced clear, the register
block's view of the channel after ``sys_rst_n`` and the bridge's
acknowledge of an access cut off by a reset, and laid both tops out anew
around release 3.0's lane. Release 4.0 (release-4.0) added a second top
level, ``adare_wpc_sq``, the same block in a near-square outline (Derivative
adare_wpc_sq, at the end). Release 3.0
(release-3.0) is a faster speed grade of release 2.0: ``ch_clk`` and the
capture mode's ``eng_clk`` are timed at 941 ps (Speed grade, below), and the
scan capture cycle is timed as a mode of its own. The function, outline,
pins and port budgets are those of release 2.0, apart from the ``OVERFLOW``
event's spacing (Speed grade). Release 2.0 (release-2.0) laid both levels
out anew with the SRAM clocks gated by access, the lane's accumulator cut for
power (Power, below), spares for the register block and revision ties (ECO,
below). Figures not renewed for release 3.0 name release 2.0's runs.

Views
-----

``make handoff`` builds whatever is missing and writes ``build/handoff/``
anew, with a folder for each level (``adare_wpc/`` and ``adare_lane/``), a
``README.txt`` and a ``MANIFEST.txt``. The manifest gives the size and
SHA-256 of every file and the commit that the folder was built from, and
lists every file of the checkout that differed from that commit or was not
in it. A missing or empty file stops the target before the manifest is
written.

A release that changes the function in metal alone is handed off from its
ECO's layout. ``RELEASE_ECO`` in ``flow/release.mk`` names the ECO, empty
for release 2.0, and its base is the routed top that make builds. ``make
handoff`` then builds the ECO with ``make eco-top`` and takes every top
file from ``build/eco/NAME/adare_wpc``, where the ECO stage writes its
database, GDS, views and parasitics under the names that the base's own
rules use. The lane's files are the base's, since an ECO changes the top
alone. The manifest of such a release names the SHA-256 of both base final
DEFs and the GDS layers in which the top differs from the base's, read from
the summary line ``differing layers: ...`` of ``gds_xor.txt`` in the ECO's
folder. A missing file or summary line stops the hand-off (``make
handoff-layers-bad``).

.. list-table::
   :header-rows: 1

   * - File (``NAME`` is the level)
     - Content
     - Written by
   * - ``NAME.odb``
     - routed database
     - ``make route-lane``, ``make eco-top`` (top)
   * - ``NAME.gds``
     - layout. The top's GDS contains the lane's layout. Its SRAM cells are
       empty and keep the macros' names, so that the SRAMs' own layout can be
       put in by name.
     - ``make gds-lane``, ``make eco-top``
   * - ``NAME.lef``
     - abstract, with pins, obstructions and supply straps
     - ``make views-lane``, ``make eco-views-top``
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing views at SS, TT and FF, each written in a session that loads its
       own corner alone
     - ``make views-lane``, ``make eco-views-top``
   * - ``NAME.v``, ``NAME_slow.spef``, ``NAME_typical.spef``,
       ``NAME_fast.spef``
     - final netlist with tap and fill cells, and its parasitics at SS, TT
       and FF, all written from the final DEF. The kit has one set of
       extraction rules, but each corner is extracted in a session with its
       own Liberty loaded, so a few values differ between the three files.
       The netlist is the same at every corner, which ``make handoff`` checks.
       These files come from the router's own extraction, which holds 5.2%
       more capacitance on the top and 10.7% more on the lane than the
       extraction that sign-off reads (*Flat timing 02*).
     - ``make handoff`` (lane), ``make eco-views-top`` (top)
   * - ``NAME_compute.sdc``, ``NAME_capture.sdc``, ``NAME_shift.sdc``,
       ``NAME_common.sdc``
     - constraints of each mode, and those that every mode sources
     - copied from the repository
   * - ``NAME_scan_chains.txt``
     - every chain in shift order: chain, first and last position from
       ``scan_in``, and the flop, or at the top the lane and its chain that
       fill those positions
     - ``make check-scan``, traced from the final layout
   * - ``switch_SS.log``, ``switch_TT.log``, ``switch_FF.log`` (top only)
     - ``eng_clk`` mux switches of the routed top with each corner's delays
     - ``make check-switch``

The scan chain lists and the switch logs come from the project's own
checks, which read the release's top, so they too describe the ECO's
layout. A spare flop that an ECO uses joins a chain in metal (its SI on a
chain flop's output, SE on ``scan_en``, the next flop's SI on its QN), and
the chain's list then holds it and is one flop longer. Test patterns must be
generated from these lists, not from the chain lengths of an earlier
release.

The timing views are written from the compute-mode constraints, on wires
extracted from the routed layout, and without the port driving cells
(``SKIP_PORT_DRIVERS``), so that no arc carries a driver's delay. The lane's
views hold ``test_mode`` at 1 (``LANE_VIEWS``), so that its scan outputs keep
their arcs at the top. The top's views read the compute constraints as
sign-off reads them (``SIGNOFF_MODE``, ``scan_en`` at 0) and so model the
functional ports. These keep their clocks and budgets in capture mode, so
the views serve both functional modes. Scan test is timed from the shift
constraints on the netlist and parasitics. Every view holds the 5% on-chip
variation derate of cells and wires.

The SRAMs have a typical Liberty view only, which every corner reads with a
10% derate. The top's slow, typical and fast views, the top's sign-off timing
and the SRAMs' delays in the switch simulations at SS and FF are therefore
estimates wherever an SRAM takes part. The lane contains no SRAM, so its views
are not affected.

The constraint files are read from the repository's root. Each mode's file
sources ``constraints/NAME_common.sdc``, which sources the port-budget
procedures that the sign-off command installs (``at_mean_arrival``). A reader
without them cannot load the files as they stand. ``SIGNOFF_MODE`` holds
``scan_en`` constant in every mode, as sign-off does.

Pins
----

Each interface takes the edge that faces its neighbour in the SoC. Side pins
are on M4 and south pins on M5, at a pitch of 0.432 um. There are no pins on
the north edge. Coordinates are from the die's south-west corner, as placed in
the final DEF. Every pin stands where release 1.0 put it (top-route-02,
release-1.3).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order of position
     - Position (um)
   * - West
     - M4
     - ``reg_addr[0..11]``, ``reg_req``, ``reg_we``, ``reg_wdata[0..31]``,
       ``reg_ack``, ``reg_err``, ``reg_irq``, ``reg_rdata[0..31]``,
       ``nrz_gate``, ``nrz_data[0..3]``, from south to north (86 pins)
     - y 46.236 to 82.956 (top-route-02)
   * - East
     - M4
     - ``adc_sample[0..23]``, ``adc_phase[0..3]``, ``adc_valid`` from south to
       north
     - y 51.180 to 63.276 (top-route-02)
   * - East
     - M4
     - ``sys_rst_n``, ``sys_clk``, ``ch_clk``, ``ch_rst_n``, on the spine's
       axis beside the clock controls
     - y 64.140, 64.572, 65.004, 65.436 (top-route-02)
   * - East
     - M4
     - ``wr_gate``, ``wr_trans[0..3]``, ``wr_code[0..23]`` from south to
       north
     - y 66.300 to 78.396 (top-route-02)
   * - South
     - M5
     - ``scan_in[k]`` and ``scan_out[k]`` of lane chains 2c, 2c+1, 2c+8 and
       2c+9, under lane column c (c = 0 to 3, from the west)
     - eight pins about the column's middle (top-route-02)
   * - South
     - M5
     - ``scan_in`` and ``scan_out`` of chains 16 to 19, fixed by the flow
     - ``scan_in`` 7.980, 38.268, 34.860, 244.428 and ``scan_out`` 14.076,
       268.284, 239.292, 248.748 for chains 16 to 19 (top-route-02)
   * - South
     - M5
     - ``scan_en`` at the middle of the lane array, ``scan_clk`` and
       ``test_mode`` at the east end
     - x 126.156, 272.748, 273.180 (top-route-02)

The lane's 160 signal pins are on M3 along the edge that faces the spine,
with ``eng_clk`` at its middle. Its supply pins are its M5 straps.

Speed grade
-----------

The block serves every zone whose ``ch_clk`` period is from 941 ps to
9.41 ns (10 ``sys_clk`` cycles), with the same layout, views and
constraints. Every ``ch_clk`` path and every capture-mode ``eng_clk`` path
is timed at 941 ps, and ``sys_clk`` stays at 941 ps. The port budgets are
unchanged.

=====================  ===========  ================  ==============================
Interface              Budget       Reference         Slack at SS, release 3.0
=====================  ===========  ================  ==============================
``nrz_data``,          650 ps in    ``ch_clk`` mean   +26.8 ps
``nrz_gate``                        arrival
``adc_*``              470 ps in    ``ch_clk`` mean   +112.5 ps
``wr_*``               590 ps out   ``ch_clk`` mean   +107.8 ps
``reg_*``              520 ps both  ``sys_clk`` mean  +77.2 ps in, +164.6 ps out
=====================  ===========  ================  ==============================

The slacks were read on release 3.0's routed top with sign-off's
extraction (speed-grade-01-spine-105, the layout of the release).

The formatter's five input flops stand on the spine, 105 to 113 um east of
their pins, so that their pin wires carry the hold delay that the fast
corner needs (*Adare-WPC plan*, NRZ input window). The NRZ inputs to the
write symbols still take four ``ch_clk`` cycles on the final netlist at
941 ps (grade-benches-01-latency).

Each ``OVERFLOW`` event now pulses at most every second ``eng_clk`` cycle.
With ``eng_clk`` on a ``ch_clk`` as fast as ``sys_clk``, pulses in
consecutive cycles could cancel in the event's toggle. ``IRQ_STATUS`` is set
as before.

Power is signed off on the compute workload of the locked testbench, which
runs ``ch_clk`` at 1176 ps. At 941 ps the ``ch_clk`` domain switches 25% more
often. On release 2.0's figures (write path 0.63 mW, ``ch_clk`` tree
0.41 mW) that adds about 0.26 mW to the top, an estimate that no run has
measured. Power in capture mode at 941 ps was not run.

Clocks
------

``sys_clk`` and ``ch_clk`` are asynchronous to each other. Their jitter is
covered by the setup uncertainty, and the hold uncertainty of every clock is
10 ps. Both sources are taken at a 50% duty cycle: at 941 ps the mux's
``ch_clk`` side then has 20 ps of its 470.5 ps half period to lose before the
450 ps limit at the lanes, as the ``sys_clk`` side always had.

============  ==============================  ==========  ===========  ============================================
Clock         Source                          Period      Setup        Requirement
                                                          uncertainty
============  ==============================  ==========  ===========  ============================================
``sys_clk``   core PLL, 1.0625 GHz            941 ps      30 ps        runs whenever ``sys_rst_n`` is low and while
                                                                       the block is in use
``ch_clk``    channel synthesizer, up to      941 ps      35 ps        runs while ``eng_clk`` is on it or is being
              1.0625 GHz                                               switched to or from it, and during
                                                                       ``ch_rst_n``
``scan_clk``  tester, 100 MHz                 10 ns       30 ps        scan test only, held at 0 otherwise
``eng_clk``   glitch-free mux output          its source  30 ps        internal
============  ==============================  ==========  ===========  ============================================

Each mode is timed with its own constraints.

============  ==========================  =============================  ===================================================
Mode          ``test_mode``, ``scan_en``  ``eng_clk``                    Clocks timed
============  ==========================  =============================  ===================================================
compute       0, 0                        ``sys_clk`` through the mux    ``sys_clk``, ``ch_clk``, ``eng_clk`` at 941 ps
capture       0, 0                        ``ch_clk`` through the mux     ``sys_clk``, ``ch_clk``, ``eng_clk`` at 941 ps
shift         1, 1                        ``scan_clk``                   ``scan_clk`` on every tree, ``sys_clk`` and
                                                                         ``ch_clk`` at the mux's own registers
scan_capture  1, free                     ``scan_clk``                   as in shift
============  ==========================  =============================  ===================================================

Every ``ch_clk`` path is timed at 941 ps, the engine's own rate, and the
zones that the block serves with the same layout and views are those of
Speed grade. The port budgets do not depend on the zone.

The block's clock arrival at the port registers is in its timing views. The
insertion of the ``sys_clk`` and ``ch_clk`` trees is limited to 350 ps, and
the plan puts the ADC input flops at about 330 ps and the accumulator side
about 30 ps after them (*Adare-WPC plan*, Latency budget). The trees measured
as follows over the flat design at SS, with the constraints' 5% derate on late
arrivals. ``eng_clk`` insertion counts from the mux's input, the other trees
from their port, and shift mode from each tree's ``scan_clk`` input.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree
     - Insertion (ps)
     - Skew (ps)
     - Limit (ps)
   * - compute, capture
     - ``sys_clk``
     - 313.8 (release-4.2)
     - 8.9 (release-4.2)
     - 350, 80
   * - compute, capture
     - ``ch_clk``
     - 339.7 (release-4.2)
     - 40.4 (release-4.2)
     - 350, 80
   * - compute
     - ``eng_clk``, top and lanes
     - 393.0 (release-4.2)
     - 78.7 (release-4.2)
     - 595, 100
   * - capture
     - ``eng_clk``, top and lanes
     - 393.7 (release-4.2)
     - 78.7 (release-4.2)
     - 595, 100
   * - capture
     - ADC input flops against the accumulator side
     -
     - 76.8 (release-4.2)
     - 80
   * - shift, scan_capture
     - ``sys_clk``, ``ch_clk``, ``eng_clk`` trees on ``scan_clk``
     - 252.7, 288.1, 372.2 (release-4.2)
     - 8.9, 40.3, 78.7 (release-4.2)
     -

Glitch-free mux
~~~~~~~~~~~~~~~

``eng_clk`` comes from ``u_clock_ctrl.u_eng_mux``, which takes ``sys_clk``
and ``ch_clk`` from their port buffers. Each source passes a clock gate and
a NAND2 stage into the combining NAND3 (``u_combine``), whose output is the
root of ``eng_clk``. The third input of ``u_combine`` is
``NAND(scan_clk, test_mode)``. The select is ``CLOCK_CTRL.ENG_SEL`` (*Adare-WPC
interface*, Local registers), and firmware can change it only while no
capture is armed or clearing and no run is in progress.

A switch from ``sys_clk`` to ``ch_clk`` runs as follows:

1. ``ENG_SEL`` rises at a ``sys_clk`` edge. The ``sys_clk`` enable falls at
   once, and the clock gate stops ``sys_clk`` at its next rising edge.
2. The request to the ``ch_clk`` side rises at the next ``sys_clk`` edge and
   passes two ``ch_clk`` stages into the ``ch_clk`` enable. Its clock gate
   passes ``ch_clk`` from the following rising edge.
3. The ``ch_clk`` side's status returns through two ``sys_clk`` stages, and
   ``STATUS.ENG_ON_CH`` rises.

A switch back to ``sys_clk`` is the mirror image. The request falls, the
``ch_clk`` enable falls two ``ch_clk`` edges later and stops ``ch_clk``, and
once the ``sys_clk`` side sees the ``ch_clk`` side off it starts ``sys_clk``.
Each clock gate's latch changes only while its clock is low, so no phase of
``eng_clk`` is shortened. The mux stops the old source within 3 of its cycles
and starts the new one within 3 of its cycles after that, and ``eng_clk``
pauses in between. Engine accesses made during a switch wait for it.

``FORCE_SYS`` (accepted only while ``ch_clk`` is absent) and ``sys_rst_n``
force the mux to ``sys_clk``:

1. The ``ch_clk`` selection is withdrawn at once. A ``ch_clk`` that still runs
   is stopped by the handshake above.
2. 24 ``sys_clk`` cycles later the ``ch_clk`` side's synchronizer and enable
   are cleared asynchronously. Its clock gate takes the cleared enable only
   while ``ch_clk`` is low, so a high phase under way ends on its own falling
   edge and no later rising edge passes. A ``ch_clk`` that returned before
   then has been stopped by the handshake within two of its rising edges.
3. 32 ``sys_clk`` cycles after the write or the assertion, the clear gate
   after the clock gate closes, so ``eng_clk`` falls if ``ch_clk`` stopped
   high, and the side's last stage (``ch_on``) is cleared. A high phase that
   the gate meets then has lasted 8 ``sys_clk`` cycles (7.5 ns), longer than
   that of any supported ``ch_clk``.
4. The ``sys_clk`` side starts ``sys_clk`` within 3 cycles. ``eng_clk`` runs
   from ``sys_clk`` within 40 ``sys_clk`` cycles of the write or of the
   assertion, and may do so sooner when a returning ``ch_clk`` has been
   stopped by the handshake.
5. After the clear ends, the clear gate opens only after two falling
   ``ch_clk`` edges, so a ``ch_clk`` still stopped high cannot reach
   ``eng_clk``.

One ``sys_clk`` cycle after a ``FORCE_SYS`` write the capture takes no more
samples, and a capture armed on ``ch_clk`` ends with ``CAPTURE_ABORT`` on the
next ``eng_clk`` edge. That edge is the first pulse of a ``ch_clk`` that
returns before the 24th cycle, and otherwise the first ``sys_clk`` edge of
``eng_clk`` (*Adare-WPC interface*, Capture).

In scan test ``test_mode`` holds both NAND2 stages high, so ``eng_clk``
follows ``scan_clk`` alone, whatever the mux's own registers do. A change of
``test_mode`` has no protection against short phases.

No ASAP7 buffer has matched rise and fall delays, so each buffer stage
shortens one phase. No ``eng_clk`` phase may be shorter than 450 ps at any
lane (*Adare-WPC plan*, Duty cycle). The switch simulation assumes a 50% duty cycle at the
clock pins, and a duty-cycle error of the SoC's clocks counts against the
margin. The shortest phase over 50 switches at the lanes' clock pins and leaf
flops was 467 ps at SS, 462 ps at TT and 461 ps at FF (release-1.3).

Resets
------

=============  ===============================  ===============================================
Reset          Minimum length                   Clears
=============  ===============================  ===============================================
``sys_rst_n``  32 cycles of a running           the register port and ``sys_clk`` domain, every
               ``sys_clk``                      ``eng_clk`` flop, the mux's ``ch_clk`` side, so
                                                ``eng_clk`` returns to ``sys_clk``
``ch_rst_n``   16 cycles of a running           the write path, the capture input flops, the
               ``ch_clk``                       register bridge's ``ch_clk`` side
=============  ===============================  ===============================================

Both resets are asserted asynchronously and may be released at any time,
because each is released through a two-flop synchronizer in each domain that
it resets. The memories keep their contents through both. ``wr_gate`` and
``wr_trans`` fall as soon as ``ch_rst_n`` falls, through a gate after their
output flops, with or without ``ch_clk``.

The resets need no order between them. At power-up ``sys_rst_n`` is held low
for its minimum length with ``sys_clk`` running, and ``ch_rst_n`` is held low
until ``ch_clk`` has run for 16 cycles, so that the write gate stays off while
the synthesizer starts. A register request that is high when ``sys_rst_n``
ends is taken in the first cycle after it.

A ``sys_rst_n`` asserted while ``eng_clk`` runs from ``ch_clk`` moves the mux
as a ``FORCE_SYS`` write does (Glitch-free mux). With ``ch_clk`` stopped,
``eng_clk`` returns to ``sys_clk`` 32 to 40 ``sys_clk`` cycles after the
assertion, which can be after a reset of the minimum length has ended.

Port timing
-----------

Budgets are the SoC's share of the cycle, counted from the mean clock arrival
at the block's port registers, and their minimum is 0. An input arrives no
later than its budget after that arrival and no earlier than the arrival. An
output settles at its pin no later than its budget before the next arrival,
and changes no earlier than the arrival. The constraints drive every input,
clocks included, through a ``BUFx4_ASAP7_75t_R`` and load every output with
4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget
     - Modes
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``sys_clk``
     - in
     - 520 ps
     - compute, capture
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``, ``reg_irq``
     - ``sys_clk``
     - out
     - 520 ps
     - compute, capture
   * - ``nrz_data``, ``nrz_gate``
     - ``ch_clk``
     - in
     - 650 ps
     - compute, capture
   * - ``adc_sample``, ``adc_phase``, ``adc_valid``
     - ``ch_clk``
     - in
     - 470 ps
     - compute, capture
   * - ``wr_trans``, ``wr_code``, ``wr_gate``
     - ``ch_clk``
     - out
     - 590 ps
     - compute, capture
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``sys_clk``
     - in, out
     - 376.4 ps (40%)
     - compute, capture
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``ch_clk``
     - in, out
     - 470.4 ps (40%)
     - compute, capture
   * - ``scan_in`` and ``scan_out`` of chains 0 to 15, 18 and 19
     - ``eng_clk``
     - in, out
     - 376.4 ps in compute, 470.4 ps in capture (40%)
     - compute, capture
   * - ``scan_en``
     - every clock of the mode
     - in
     - 40% of each period
     - compute, capture
   * - every port but the clocks, resets and ``test_mode``
     - ``scan_clk``
     - in, out
     - 4,000 ps (40%)
     - shift

``scan_out[19:16]`` are 0 outside scan test, so their budgets in compute and
capture time nothing. ``sys_rst_n`` and ``ch_rst_n`` have no clock and no
budget, and the constraints bound their assertion instead (Timing
exceptions).

NRZ bits sampled at edge n appear on the write-symbol pins from edge n+3,
four ``ch_clk`` cycles after the formatter launched them, with ``nrz_gate``
delayed alike into ``wr_gate``. This latency is fixed and does not depend on
the data, the gate or the register settings.

Inside the block, each lane keeps 30% of its period between its pins and its
boundary registers and leaves 70% to the top (659 ps at 941 ps, 823 ps at
1176 ps and 7,000 ps in shift), counted from the mean clock arrival at the
lane's port registers.

Timing exceptions
-----------------

No constraint of either level has a multicycle path or a false path inside
one clock. The exceptions of each mode are listed below, with what the SoC
must hold for each.

.. list-table::
   :header-rows: 1
   :widths: 12 24 34 30

   * - Level, mode
     - Exception
     - Reason
     - SoC's side
   * - top, compute and capture
     - ``eng_clk`` generated at ``u_clock_ctrl.u_eng_mux.u_combine/Y``,
       ``-combinational``, from ``sys_clk`` (compute) or ``ch_clk``
       (capture)
     - The mux's output is the root of ``eng_clk``. Its latency is traced
       through the clock gate and NAND stages alone, because their other
       inputs come from ``test_mode`` and from mux registers that change only
       during a switch.
     - The selected source is steady. Firmware writes ``CLOCK_CTRL`` only
       while capture and runs are idle (other writes are refused) and waits
       for ``STATUS.ENG_ON_CH``. The switch itself is checked by the switch
       simulation, not by the constraints.
   * - top, compute
     - case analysis 0 on ``u_clock_ctrl.u_eng_mux.u_gate_ch.u_icg/ENA``
     - ``eng_clk`` runs from ``sys_clk``, so the ``ch_clk`` clock gate is
       shut. The ``sys_clk`` gate is left free, because the timer passes no
       rising edge through a gate whose enable is held at 1.
     - ``STATUS.ENG_ON_CH`` is 0 and no switch is under way.
   * - top, capture
     - case analysis 0 on ``u_clock_ctrl.u_eng_mux.u_gate_sys.u_icg/ENA``
     - ``eng_clk`` runs from ``ch_clk``, so the ``sys_clk`` clock gate is
       shut. The ``ch_clk`` gate is left free, for the same reason.
     - ``STATUS.ENG_ON_CH`` is 1 and no switch is under way.
   * - top, compute and capture
     - case analysis 0 on ``test_mode``
     - ``test_mode`` is 0 outside scan test, and the root test muxes and the
       combining gate then pass the functional clocks.
     - ``test_mode`` is held at 0 from power-up for as long as the block is
       in operation.
   * - top, compute and capture
     - case analysis 0 on ``scan_clk``
     - ``scan_clk`` is held low outside scan test, and ``test_mode`` closes
       every gate that it meets.
     - ``scan_clk`` is held at 0 while ``test_mode`` is 0.
   * - top and lane, compute and capture, sign-off only
     - case analysis 0 on ``scan_en``
     - ``scan_en`` is 0 outside scan test. The flow leaves it free, so that
       the shift paths get hold repair.
     - ``scan_en`` is held at 0 while ``test_mode`` is 0.
   * - top, every mode
     - maximum delay of 941 ps from ``sys_rst_n`` and ``ch_rst_n``, clock
       latency ignored, and no hold check from them
     - Both resets are asserted without a clock. The bound brings an
       assertion to every reset synchronizer and to the write-symbol gates
       within one ``sys_clk`` period. An assertion lasts many cycles and a
       release is taken by two synchronizer stages, so neither has a hold
       relation to any clock.
     - Each reset is held for its minimum length (Resets). In scan test both
       are held high.
   * - top, shift
     - maximum delay of 4,941 ps from ``ch_rst_n`` to ``wr_gate`` and
       ``wr_trans``
     - The channel reset reaches these pins through a gate after their
       output flops. The tester's 4 ns output delay is added to the bound,
       which leaves the path 941 ps inside the block.
     - ``ch_rst_n`` is held high in scan test.
   * - top, compute
     - maximum delay of 941 ps between ``ch_clk`` and ``sys_clk`` or
       ``eng_clk`` both ways, clock latency ignored, and no hold check
       between them
     - The clocks are unrelated. Every such path ends in a synchronizer, in
       data that a handshake holds until its request has passed two stages,
       in the clear of the mux's ``ch_clk`` side, or in the capture input
       flops' paths to the accumulators, which no capture uses while
       ``eng_clk`` runs from ``sys_clk`` (``ARM`` is refused, testbench run
       ``+test=regs``, and ``eng_on_ch`` gates every use). Each is listed for
       sign-off's crossing check, which fails on any other.
     - Nothing. ``adc_*`` may toggle in compute mode.
   * - top, capture
     - maximum delay of 941 ps between ``sys_clk`` and ``ch_clk`` or
       ``eng_clk`` both ways, clock latency ignored, and no hold check
       between them
     - As in compute mode, without the capture input flops, which share
       ``ch_clk`` with ``eng_clk`` here, and with the mux's ``leaving``, which
       rises while the engine is in reset or has no ``ch_clk`` edges
       (Glitch-free mux).
     - Nothing.
   * - top, shift
     - case analysis 1 on ``test_mode``, and 1 on ``scan_en`` in sign-off
       only
     - Every tree carries ``scan_clk``. The flow leaves ``scan_en`` free, so
       that the shift paths get hold repair and because the timer passes no
       rising edge through a clock gate whose test enable is held at 1.
     - ``test_mode`` is 1 for the whole of scan test, and ``scan_en`` is 1
       while shifting.
   * - top and lane, scan_capture
     - the shift mode's constraints, with ``scan_en`` free in sign-off too
     - The capture cycle between two loads. Every register takes its
       functional input on ``scan_clk``, so paths between the functional
       clock domains are timed as paths of one clock, setup and hold, and
       ``scan_en``'s own paths with them.
     - ``scan_en`` falls and rises within the tester's budget around the
       capture pulse (Scan and test).
   * - top, shift and scan_capture
     - maximum delay of 941 ps between ``scan_clk``, ``sys_clk`` and
       ``ch_clk`` both ways, clock latency ignored, and no hold check
       between them
     - The register block runs on ``scan_clk`` and drives the mux's select
       registers on ``sys_clk``, and the mux's two sides still talk to each
       other. ``test_mode`` keeps the mux off ``eng_clk``, and nothing it
       returns is used before the resets that end scan test.
     - ``sys_clk`` and ``ch_clk`` may run or stand in scan test. Both resets
       are applied afterwards with the clocks running.
   * - lane, compute and capture
     - case analysis 0 on ``test_mode``
     - ``test_mode`` is 0 outside scan test.
     - As the top's ``test_mode``, which reaches every lane.
   * - lane, compute, views only
     - case analysis 1 on ``test_mode`` (``LANE_VIEWS``)
     - The scan outputs reach their pins through a gate with ``test_mode``,
       and a view written with it at 0 has no arc to them.
     - Nothing.
   * - lane, shift
     - case analysis 1 on ``test_mode``, and 1 on ``scan_en`` in sign-off
       only
     - As at the top.
     - As the top's ``test_mode`` and ``scan_en``.

The flow times the same files with ``scan_en`` free. The top's flow sessions
also drop setup checks from ``scan_en`` and hold checks through it between
different clocks, which the handed-off constraints do not contain. Sign-off
holds ``scan_en`` constant in every mode instead.

Scan and test
-------------

There are 20 chains, shifted on ``scan_clk`` at up to 100 MHz, each within one
clock tree, so no lockup latch is needed. ``test_mode`` is static. It switches
the ``sys_clk`` and ``ch_clk`` trees to ``scan_clk`` in the root test muxes,
holds the glitch-free mux's functional stages high so that ``eng_clk``
follows ``scan_clk``, and opens the AND gate with which every chain reaches
its ``scan_out``. ``scan_en`` selects the scan input of every scan flop and
the test enable of every clock gate except the mux's own, so that gated flops
shift too. Outside scan test both are held at 0, ``scan_out[19:0]`` are 0,
and ``scan_in`` is ignored.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 2k (k = 0 to 7)
     - lane k's ``eng_clk``
     - 818 (release-1.3)
     - same polarity (release-1.3)
   * - 2k+1
     - lane k's ``eng_clk``
     - 819 (release-1.3)
     - inverted (release-1.3)
   * - 16
     - ``sys_clk``: register block, bridge ``sys_clk`` side, detector
     - 209, of them 3 spare flops that release 1.3 joined (release-1.3)
     - inverted (release-1.3)
   * - 17
     - ``ch_clk``: write path, capture input flops, bridge ``ch_clk`` side
     - 301 (release-1.3)
     - inverted (release-1.3)
   * - 18
     - top ``eng_clk``: capture, broadcast, results, bridge ``eng_clk`` side
     - 767 (release-1.3)
     - inverted (release-1.3)
   * - 19
     - top ``eng_clk``
     - 768 (release-1.3)
     - same polarity (release-1.3)

Every chain was flushed in 883 shift cycles on the final netlists
(release-1.3). The glitch-free mux's own flops, the reset synchronizers,
the free spare flops and the SRAM macros are not on the chains, and the
block contains no memory self-test. Each spare flop that an ECO uses joins
the chain of its clock in metal alone, which lengthens that chain by one
and flips its polarity, since every scan flop drives the chain from ``QN``.
The order of every chain is traced from the final netlist into the
hand-off (``NAME_scan_chains.txt``).

The capture cycle between two loads is timed as the mode ``scan_capture``:
``test_mode`` 1 and one ``scan_clk`` pulse with ``scan_en`` at 0, on which
every register of the three functional trees takes its functional input.
``scan_en`` is left free in this mode, so that its fall before the pulse and
its rise after it are timed as well. Paths
between the ``sys_clk``, ``ch_clk`` and ``eng_clk`` registers, asynchronous in
function, are then paths of one clock and meet setup and hold like any
other. The patterns must keep to these constraints:

* ``scan_en`` falls after the last shift edge and rises after the capture
  pulse, no sooner than the mean clock arrival of the edge before and 4 ns
  ahead of the next, the budget of every tester input.
* Every other input changes no sooner than the mean clock arrival of the
  capture pulse and settles 4 ns before the next edge, the budget that
  scan_capture times (40% of the period either side).
* The glitch-free mux's own registers run on ``sys_clk`` and ``ch_clk``,
  which may run or stand during scan test, and are not on the chains. The
  patterns take their outputs as unknown and mask every register that they
  reach in the capture cycle (in the register block, the engine bridge's
  requester, the status, interrupt and read-data registers, and the
  acknowledge). The register block's select and force bits reach the mux
  alone, so nothing that they launch is observed. These paths are the only
  ones that scan_capture leaves out of its setup and hold checks, and they
  keep their bound of 941 ps.
* ``sys_rst_n`` and ``ch_rst_n`` stay high, as in shift.

The tester raises ``test_mode`` with ``sys_rst_n`` and ``ch_rst_n`` held
high, and keeps both resets high during test. After test, ``test_mode``
returns to 0 and both resets are applied for their minimum lengths with the
clocks running. The functional state and the memory contents are then
undefined.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, in one domain. Its supply pins
are the top's vertical M7 straps, 0.544 um wide in ``VDD`` and ``VSS`` pairs
0.128 um apart, every 10.8 um over the whole core height, and the SoC
connects to them from above. Below them an M6 mesh joins the top's rails
through M5 straps, each lane's M5 straps (the lane's supply pins, over its M1
and M2 rails), and M5 straps over each SRAM that cross the macro's M4 supply
pins.

The static drop inside the block is at most 3% of the supply on each rail,
counted from the M7 straps, and is shared as 2% at the top and 1% inside a
lane, because the two add. The drop in the SoC's grid up to the straps is
outside this share.

The power below is that of the compute-mode workload at TT, which sign-off
signs off against the specification's goals of at most 100 mW for the top
and 7.0 mW for a lane. Each SRAM port's clock runs only in cycles with an
access to that port: a clock gate (``ICGx2``) beside the macro, enabled by
the port's read enable, write enable or chip enable and with ``scan_en`` as
its test enable, drives the macro's clock pin through a ``BUFx12f`` of its
own. In scan shift every gate is open. The gates are
``u_capture.u_acc_ram<n>.u_read_gate`` and ``u_write_gate`` on an
accumulator macro's ``rclk`` and ``wclk``, and ``u_results.u_res_ram<n>.u_gate``
on a results macro's ``clk``. Their clock pins are ``eng_clk`` sinks of the
trees and count in the skew and insertion figures. In the workload the
accumulator read clocks run on about 10% of the cycles, the write clocks on
1% and the results clocks on 20% (*SRAM clocks 01*). In the capture test
the write clocks run on 14.3 to 14.6% of the cycles and the read clocks on
8.5% (*SRAM clocks 02*).

Sign-off charges each SRAM what its Liberty view gives in the workload and
then adds the specification's 2.0 and 1.5 mW for a two-port and a single-
port macro. Each lane counts at the power of its own workload run. The
signed-off static drop is computed at these powers. With the specification's
SRAM figures alone, the project's estimate of the drop on the routed top
(``make ir-routed-top``) reads 0.84% on ``VDD`` and 1.04% on ``VSS``
(release-2.0). On release 1.0's layout that estimate read 23% higher than
sign-off on the same powers (*Power 01*), and it is not signed off.
The capture test at 941 ps reads 85.3 mW by the same power check, with
the lanes at their own workload's power although they are idle in capture
mode (*Power 03*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3
     - Release 2.0
   * - power of the compute-mode workload, top at TT, signed off
     - 100 mW (goal)
     - 133.0 mW
     - 84.6 mW
   * - of which the ten SRAMs, with the specification's 19 mW
     -
     - 71.3 mW
     - 24.0 mW
   * - of which the eight lanes
     -
     - 55.5 mW
     - 54.8 mW
   * - power of the workload, one lane at TT, signed off
     - 7.0 mW (goal)
     - 6.94 mW
     - 6.84 mW
   * - static drop, top, signed off
     - 2%
     - 0.99% on ``VDD``, 1.00% on ``VSS``
     - 0.97% (6.8 mV), the worse of ``VDD`` and ``VSS``
   * - static drop in a lane, ``VDD`` and ``VSS``
     - 1%
     - 0.25%
     - 0.24% (1.7 mV)

Firmware sequences
------------------

Values are written in hexadecimal. Each sequence starts with no access
outstanding, and a refused access (``reg_err``) means that a condition below
did not hold.

Select ``ch_clk``
  Read ``STATUS`` and continue when ``CH_CLK_ACTIVE`` is 1 and
  ``CAPTURE_BUSY`` and ``RUN_BUSY`` are 0. Write ``CLOCK_CTRL`` = 0x1 and poll
  ``STATUS`` until ``ENG_ON_CH`` is 1, or wait for ``ENG_SWITCHED`` as
  below.

Select ``sys_clk``
  With ``CAPTURE_BUSY`` and ``RUN_BUSY`` at 0, write ``CLOCK_CTRL`` = 0x0 and
  poll ``STATUS`` until ``ENG_ON_CH`` is 0, or wait for ``ENG_SWITCHED``.
  This comes before any retuning of the channel synthesizer.

Wait for a switch by interrupt
  From release 1.3 (``ID`` = 0xADA30002) the three sequences that poll
  ``ENG_ON_CH`` (Select ``ch_clk``, Select ``sys_clk`` and Recover from a
  stopped ``ch_clk``) can wait for ``ENG_SWITCHED`` (``IRQ_STATUS`` bit 7)
  instead. Write ``IRQ_STATUS`` = 0x80 before the write to ``CLOCK_CTRL``,
  so that an earlier switch is not taken for this one, and set bit 7 of
  ``IRQ_ENABLE``. After the ``CLOCK_CTRL`` write, wait for ``reg_irq`` or
  poll ``IRQ_STATUS`` until bit 7 is 1, then write ``IRQ_STATUS`` = 0x80.
  A write to ``CLOCK_CTRL`` that leaves ``ENG_ON_CH`` as it was (0x0 with
  the engine already on ``sys_clk``) sets no bit, so firmware waits only
  after a write that changes the source.

Clear
  With no capture armed and no run in progress, write ``CAP_CTRL`` = 0x4 and
  poll ``CAP_STATUS`` until ``CLEARING`` is 0 (130 ``eng_clk`` cycles).

Arm a capture
  Load ``PRECOMP[0..15]`` and set ``WR_CTRL`` (``SOURCE`` = 0, ``ENABLE`` = 1)
  for writing the pattern. Select ``ch_clk`` and clear. Write ``CAP_START``,
  ``CAP_PERIODS`` and ``CAP_WINDOWS``, keeping the periods that any one phase
  receives after the clear at 1,024 or fewer. Write ``IRQ_ENABLE`` = 0x4F
  (capture events and ``CH_CLK_LOST``) and ``CAP_CTRL`` = 0x1. On ``reg_irq``,
  read ``IRQ_STATUS`` and write the set bits back to clear them. After
  ``SHORT_WINDOW`` or ``CAPTURE_ABORT`` the accumulators are partial, and the
  capture is repeated from the clear.

Run passes
  Select ``sys_clk``. Write words 0 and 4 to 7 of each ``REGRESSOR[r]``
  (0x300 + 8r + k). Write ``IRQ_ENABLE`` with ``PASS_DONE`` or ``RUN_DONE``,
  then ``PASS_CTRL`` = 0x1 + (``FIRST_PHASE`` << 4) + (``PHASE_COUNT`` << 8),
  for example 0x1001 for all 16 phases from phase 0. Configuration is not
  written again until ``RUN_DONE``.

Read results
  The sums of phase p can be read once its ``PASS_DONE`` is raised. Read
  ``RESULT[i]`` half 0 (0x400 + 2i), then half 1 (0x401 + 2i), for
  i = 32p + r. The sum is half 1 bits 7:0 above the 32 bits of half 0, a
  40-bit two's complement value.

Recover from a stopped ``ch_clk``
  On ``CH_CLK_LOST``, read ``STATUS``. If ``ENG_ON_CH`` is 1, write
  ``CLOCK_CTRL`` = 0x2, poll ``STATUS`` until ``ENG_ON_CH`` is 0 or wait for
  ``ENG_SWITCHED`` (within 40 ``sys_clk`` cycles of the write), and write
  ``CLOCK_CTRL`` = 0x0. Engine accesses made meanwhile wait for the switch. An
  armed capture ends with ``CAPTURE_ABORT``. A ``sys_rst_n`` has the same
  effect on the clock.
  When ``CH_CLK_ACTIVE`` is 1 again, write ``WR_CTRL`` and ``PRECOMP`` again,
  because a channel write that was refused while the clock was absent may have
  taken effect on its return.

ECO
---

Both levels carry spare cells for a late fix in metal alone (*Adare-WPC
plan*, Spare cells). Every spare input is tied low by its group's own tie
cell, every spare output is open, and each spare flop hangs on an ungated
leaf of its clock. The register block has six groups of its own among its
cells, each with twelve gates and a ``sys_clk`` flop, so that a change of
the block twice the size of release 1.3's finds its cells within 30 um.
The spares of release 2.0 by kind and region are:

.. list-table::
   :header-rows: 1

   * - Level and region
     - Groups
     - inv
     - buf
     - nand2
     - nor2
     - aoi21
     - oai21
     - xnor2
     - ao22
     - dff
   * - Lane
     - g0 to g8
     - 18
     - 9
     - 18
     - 18
     - 9
     - 9
     - 9
     - 9
     - 18 (eng_clk)
   * - Top, register block
     - focus0 to focus5
     - 24
     - 0
     - 18
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6 (sys_clk)
   * - Top, west
     - west0, west1
     - 2
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2 (sys_clk)
   * - Top, spine
     - spine0 to spine12
     - 13
     - 0
     - 13
     - 0
     - 0
     - 0
     - 0
     - 0
     - 13 (eng_clk 11, ch_clk 2)
   * - Top, east
     - east0 to east12
     - 13
     - 0
     - 13
     - 0
     - 0
     - 0
     - 0
     - 0
     - 13 (eng_clk 12, ch_clk 1)
   * - Top, north strip
     - north0 to north2
     - 3
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - none
   * - Top, south strip
     - south0 to south7
     - 8
     - 0
     - 8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1 (eng_clk)

Every group also has its tie cell. The lane carries 117 spares, 1.17% of its
9,985 synthesized cells, and the top 185, 2.14% of its 8,648. Within 30 um
of the register block's cells the top has 28 inverters, 22 NAND2, 6 XNOR2,
6 OAI21, 6 AO22 and 8 ``sys_clk`` flops free, against the 28, 18, 6, 4, 2
and 6 that twice release 1.3's change of the block took, and its
``ch_clk`` and ``eng_clk`` flops stand among those domains' logic in the
spine and the east (release-2.0, floorplan and spare check).

A fix is made by ``make eco-top ECO=NAME`` on the routed top, from a folder
``eco/NAME`` (``eco/README.rst``) that holds netlist edits that keep the
function, a patch of the RTL, or, for a release, ``rtl.toml``, which takes
the repository's own RTL. The stage proves every register input and output
whose cone differs from the base's equal to it or finds it changed, builds
each changed cone and each new register's next state from base nets on
spare kinds, and maps the gates onto free spares, nearest first. Each new
flop drives its loads through a spare inverter beside it and joins the
scan chain in front of the nearest chain flop on its clock leaf. The
patched base is proved equal to the changed netlist at every changed
input. No cell is added, removed, moved or resized, so every base layer,
fill cell and pin stays.

A touched net keeps the wires that still join the pins it keeps. The
branches to the pins it lost are taken out, and its new pins are routed to
one of its kept pins in a session that holds every other net as it stands,
on M2 and M3 first and on higher layers only where those do not route
clean. The GDS is merged with the base's lane, compared layer by layer
with the base's GDS, and the views are written as the hand-off's are.
``build/eco/NAME/adare_wpc/eco_report.txt`` lists the spares used and left,
each touched net with the wires it lost and gained and the layers it
changed, and the slack of every path that the patch made, and
``gds_xor.txt`` names every GDS layer that differs.

``make signoff-eco-top ECO=NAME`` signs the ECO off with
``signoff/adare_wpc_eco.toml``: the top's limits and settings, the base's
final DEF as the start of ``[frozen]`` with the base layers, pins and
outline kept, and as the reference netlist the base's synthesis for an
edit that keeps the function, or the netlist synthesized from the changed
RTL. A fix in the lane is not supported by the stage.

The revision in ID bits 15:0 comes from one kept tie cell a bit,
``u_regs.u_revision.g_bit[i].g_tie.u_tie``, a ``TIEHIx1_ASAP7_75t_L`` for
a 1 and a ``TIELOx1_ASAP7_75t_L`` for a 0, placed with the register
block in the ``west_band`` region. A new revision is an ``rtl.patch`` of
``ID_VALUE`` in ``rtl/adare_pkg.sv``, with ``ECO_SYNTHESIS := top`` and
``ECO_PATCH_FLAGS := --rectify`` in its ``settings.mk`` (as in
``eco/revision3``), and is built with ``make eco-top ECO=NAME``. The loads
of each bit that flips move onto the net of the nearest revision tie of
the new value, and the endpoints that they reach are proved equal, so the
change takes no spare and only metal and vias change. A base with revision
2 holds ties of both values, so any revision can be reached from it. *ECO
revision 01* rehearsed revision 3 on the new base with two pins moved.

Checks on the final layouts
---------------------------

The final layouts of release 4.2 were judged as follows. Every level passes
the sign-off command, and every one of the project's own scripts passes on
these layouts. The figures are ``adare_wpc``'s; the derivative's are in
Derivative adare_wpc_sq.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - sign-off command, lane
     - SIGNOFF PASS, setup +32.7 ps at SS, hold +6.1 ps at FF, DRC 0,
       power 6.84 mW
     - release-4.2
   * - sign-off command, top
     - SIGNOFF PASS, setup +9.2 ps at SS (an NRZ input), hold +5.7 ps at
       FF (a register-port input), DRC 0 in 73 of the die's 364 windows,
       power 85.1 mW
     - release-4.2
   * - sign-off's DRC on other draws of windows (seeds 8, 1, 2, 3)
     - pass on each
     - *Kit rules 01*
   * - gaps at short edges on M1 to M3, over the whole die of each level
     - pass, no gap under any of the twelve rules
     - release-4.2
   * - equivalence of both levels with the RTL, ``scan_en`` at 0
     - passed by proof in sign-off
     - release-4.2
   * - scan shift of the final netlists, all 20 chains
     - pass
     - release-4.2
   * - four-state reset simulation, RTL and synthesized netlists, ``ch_clk``
       running, stopped high, stopped low and not started
     - pass
     - release-4.2
   * - flat timing of both levels, every mode at SS and FF
     - pass, setup +14.9 ps (compute, SS), hold +6.0 ps (compute, FF)
     - release-4.2
   * - clock skew and insertion on the flat design
     - pass, capture-mode skew 76.8 ps at SS, ``eng_clk`` skew 78.7 ps,
       ``ch_clk`` insertion 339.7 ps, ``sys_clk`` insertion 313.8 ps
     - release-4.2
   * - mux switches with each corner's delays
     - pass, shortest phase 464, 459 and 457 ps at SS, TT and FF, and
       2,186, 1,207 and 121 timing-check violations, each in an allowed class
     - release-4.2
   * - forced switches and resets with ``ch_clk`` coming back during the
       clear, with each corner's delays
     - pass, shortest phase 461, 459 and 457 ps at SS, TT and FF, and
       2,261, 1,203 and 38 timing-check violations, each in an allowed class
     - release-4.2
   * - SLVT share
     - 0.00% of 99,127 design cells, 1,260 spare cells apart, limit 28%
     - release-4.2
   * - utilization, routed, and channels between lanes
     - pass, top 0.519 with spares and 0.516 without, spine 8.64 um, lanes
       abutting within a row
     - release-4.2
   * - NRZ to write-symbol latency, RTL and final netlist
     - pass, four cycles in all 398 cycles
     - release-4.2
   * - SRAM clock edges against accesses, RTL and final netlists
     - pass, no edge without an access and no access without an edge on
       any of the 18 pins, in the compute workload and in the capture test
       (*SRAM clocks 02*)
     - release-4.2

These were not run, or not judged, on the final layouts:

* Sign-off's antenna check does not apply, since ASAP7 has no antenna rules
  (release-4.2).
* No test patterns were generated for the chains, so their fault coverage is
  not known.
* The SRAM cells of the GDS are empty, so DRC and LVS did not cover the
  macros' interiors.
* ASAP7 has no LVS deck. Sign-off's LVS traced the GDS's metal and vias to
  the cells' pins and extracted no devices (release-4.2).
* The kit's DRC deck reported 10,079 markers in the lane in ten rules that
  stock blocks also break, and 37,031 at the top in 15 such rules
  (release-2.0). Sign-off does not judge these. At the top the deck ran on
  73 of the die's 364 windows in each draw (release-4.2, *Kit rules 01*),
  and it drops every M1 to M3 gap at a short edge that touches an edge of
  36 nm or longer, for which the own gap script stands in. No check reads
  every rule over the whole die.
* Sign-off's crossing check accepted four listed crossings on their written
  reasons without verifying them (the mux's last stage and ``leaving``, the
  capture input flops and the scan-mode registers), and did not search
  shift mode (release-4.2).
* The switch check allows timing-check violations at start-up, at the
  bench's ``scan_en`` step, on D of scan flops whose scan enable is set, on
  D of the two registers that the bench forces, and at the first stages of
  the synchronizers (*Switch checks 01*). It also allows them on D of
  ``u_capture.toggle_previous`` and ``valid_previous`` while ``eng_clk``
  runs from ``sys_clk``, from 10 ns after the mux's clear or a select edge
  to ``sys_clk`` up to the next select edge to ``ch_clk`` (*Switch checks
  02*), and on D of the mux's ``ch_enable`` and ``gate_open`` from 0.08 to
  0.4 ns after the step of the mux's clear that holds each of them, the
  24th and the 32nd ``sys_clk`` rise of the reset (*Switch checks 03*,
  *Switch checks 04*). The bench shifts throughout, so functional crossings
  are not simulated with delays.
* The clock figures are the own check's, in the router's timer. On release
  1.3's layout OpenROAD, which sign-off runs, read the latest ``sys_clk``
  sink 6.4 ps later than the own check, because it reads the root test
  mux's late edge later (*Flat timing 02*); on release 2.0 that would put
  ``sys_clk`` insertion near 333 ps, and it was not measured so.
* Crosstalk, electromigration and dynamic drop were not analysed.
* The four-state reset simulation ran on the synthesized netlists, not on the
  final ones.

Derivative adare_wpc_sq
-----------------------

Release 4.0 adds ``adare_wpc_sq``, the same block in a near-square outline
for a slot with the read channel's analog front end to its south and the
formatter and the SoC bus to its north. Its function, registers, clocks,
modes, resets, port budgets, constraints and firmware sequences are those
of ``adare_wpc`` as described above, and it places the same lane eight
times. An SoC takes one of the two tops for a slot:

================================  ====================  ========================
Slot                              Top                   Die (um)
================================  ====================  ========================
long and low, analog interface    ``adare_wpc``         275.616 x 127.980
east, register port west
near-square, analog interface     ``adare_wpc_sq``      191.808 x 183.600
south, register port north
================================  ====================  ========================

Both are the module ``adare_wpc`` in their netlists, abstracts, timing views
and GDS, so either drops into the same instance, and only one can be placed
in a design. The hand-off folder ``adare_wpc_sq/`` holds the derivative's
files under its own name (``adare_wpc_sq.gds``, ``adare_wpc_sq.lef``,
``adare_wpc_sq_slow.lib`` and so on), with the same kinds of file as
``adare_wpc/``. Its constraint files are ``adare_wpc``'s, renamed.

The die is 191.808 x 183.600 um (35,215.9 um2), and the block routes on M1
to M7 with its supply pins on its M7 straps, as ``adare_wpc`` does. Side pins
are on M4 and north and south pins on M5. Coordinates are from the die's
south-west corner, as placed in the final DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order of position
     - Position (um)
   * - South
     - M5
     - ``adc_valid``, ``adc_phase[3..0]``, ``adc_sample[23..0]``,
       ``ch_rst_n``, ``ch_clk``, ``wr_gate``, ``wr_trans[0..3]``,
       ``wr_code[0..23]``, from west to east at 0.432 um
     - x 163.596 to 189.084 (``ch_clk`` at 176.556)
   * - North
     - M5
     - ``reg_addr[0..11]``, ``reg_req``, ``reg_we``, ``reg_wdata[0..31]``,
       ``reg_ack``, ``reg_err``, ``reg_irq``, ``reg_rdata[0..31]``,
       ``sys_clk``, ``sys_rst_n``, ``nrz_gate``, ``nrz_data[0..3]``, from
       west to east at 0.432 um
     - x 151.500 to 189.084 (``sys_clk`` at 186.492)
   * - West
     - M4
     - lower channel: ``scan_in`` and ``scan_out`` of chains 8 to 15 (lanes
       4 to 7), 18 and 19, then ``scan_en``; upper channel: chains 0 to 7
       (lanes 0 to 3), 16 and 17, then ``scan_clk`` and ``test_mode``;
       each chain's input below its output, 0.288 um apart
     - y 57.612 to 63.372 and 120.108 to 126.156

The lanes' signal pins face the channels between the three rows of lanes,
and the top crosses the lanes on M6 and M7 only, as in ``adare_wpc``.

The port budgets and their references are ``adare_wpc``'s. On release
4.0's layout of the derivative the interfaces read, in ps at SS (setup) and
FF (hold), by the flow's path classes on the parasitics that sign-off
extracts (*Derivative 01*). The classes were not run on release 4.1's or
4.2's layouts; on release 4.2's, sign-off reads the NRZ inputs at +14.1 ps
of setup and an ADC input at +3.6 ps of hold (release-4.2):

=====================  ===========  =============  ==============
Interface              Budget       Setup at SS    Hold at FF
=====================  ===========  =============  ==============
``nrz_data``,          650 ps in    +40.4          +10.2
``nrz_gate``
``adc_*``              470 ps in    +175.7         +8.5
``wr_*``               590 ps out   +19.5          +69.0
``reg_*`` inputs       520 ps in    +129.6         +7.2
``reg_*`` outputs      520 ps out   +16.5          +120.3
=====================  ===========  =============  ==============

The NRZ input flops stand in the upper channel, about 110 um of wire from
their pins, which gives their hold delay as on ``adare_wpc``'s spine; the
write path then runs through the slot to the south edge in the same four
``ch_clk`` cycles (four in every one of 398 cycles at 1176, 941 and 930 ps, on
the final netlist). The clock figures at SS are ``eng_clk`` skew 95.8 ps and
insertion 379.4 ps, capture skew 62.6 ps, ``ch_clk`` 40.1 and 326.1 ps and
``sys_clk`` 12.5 and 340.1 ps (release-4.2). The derivative's own checks,
sign-off and hand-off files are those listed for ``adare_wpc`` above and in
*Checks on the final layouts*, taken on its own layout; ``make handoff``
writes them to ``adare_wpc_sq/``.
