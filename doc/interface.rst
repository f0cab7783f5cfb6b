Adare-WPC interface
===================

Adare-WPC is seen from outside through its register port, the formatter
and ADC inputs, the write-symbol outputs, and its clocks, resets and test
pins. This manual gives everything that a testbench or firmware can see
there. Internal structure is described in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``sys_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``ch_clk``
     - in
     - 1
     -
     - channel word clock, 941 ps to 9.41 ns (1176 ps at the outer zone)
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 10 ns
   * - ``sys_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ch_rst_n``
     - in
     - 1
     - asynchronous
     - channel reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``sys_clk``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``sys_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``sys_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``sys_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``sys_clk``
     - acknowledge
   * - ``reg_err``
     - out
     - 1
     - ``sys_clk``
     - access refused, valid while ``reg_ack`` is high
   * - ``reg_rdata``
     - out
     - 32
     - ``sys_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - ``sys_clk``
     - interrupt, level
   * - ``nrz_data``
     - in
     - 4
     - ``ch_clk``
     - formatter NRZ bits, bit 0 first in time
   * - ``nrz_gate``
     - in
     - 1
     - ``ch_clk``
     - formatter write gate
   * - ``adc_sample``
     - in
     - 24
     - ``ch_clk``
     - four signed 6-bit samples, sample 0 in bits 5:0 and first in time
   * - ``adc_phase``
     - in
     - 4
     - ``ch_clk``
     - sampling-phase index of the cycle's samples
   * - ``adc_valid``
     - in
     - 1
     - ``ch_clk``
     - samples valid
   * - ``wr_trans``
     - out
     - 4
     - ``ch_clk``
     - transition flag of each bit, bit 0 first in time
   * - ``wr_code``
     - out
     - 24
     - ``ch_clk``
     - 6-bit delay code of each bit, bit i in bits 6i+5:6i
   * - ``wr_gate``
     - out
     - 1
     - ``ch_clk``
     - write gate to the head driver
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 to shift
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs

Every input is sampled on the rising edge of its clock, and every output
changes after the rising edge of its clock. Outside scan test,
``test_mode`` and ``scan_en`` are held at 0.

Register port
-------------

An access is a four-phase handshake on ``sys_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all
four until it sees ``reg_ack`` high. Adare-WPC raises ``reg_ack`` once the
access is complete, with ``reg_err`` and, for a read, ``reg_rdata``, and
holds all three until ``reg_req`` is low. It then lowers ``reg_ack``
within 2 ``sys_clk`` cycles. The requester may raise ``reg_req`` again in
any cycle after it has seen ``reg_ack`` low. ``reg_rdata`` is 0 on a
write, on an error and whenever ``reg_ack`` is low. ``reg_err`` is 0
whenever ``reg_ack`` is low.

An access with ``reg_err`` set has no effect, except where this manual
says otherwise. Accesses are taken one at a time, in order.

Latencies are counted from the first ``sys_clk`` edge at which ``reg_req``
is high to the first edge at which ``reg_ack`` is high. A local register
access is acknowledged within 4 ``sys_clk`` cycles of the request. An
access to the channel or engine registers crosses into that clock domain
and back, and normally completes within 16 cycles of the slower clock. An
access made within 40 cycles of the slower clock after ``ch_clk`` returns,
or after a forced switch ends, can take up to 16 cycles of the slower
clock longer, while a request refused earlier completes in that domain. An
access that must wait for the engine (results and accumulator reads during
a pass) takes at most 8 ``eng_clk`` cycles longer. Refusals for an absent
clock or a channel in reset are answered within 24 ``sys_clk`` cycles,
including an access that was already waiting when the condition arose.

Register map
------------

``reg_addr`` is a word address. The map is divided by the clock domain
that holds the registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Domain
     - Contents
   * - 0x000 to 0x0FF
     - ``sys_clk``
     - identification, clock control, status, interrupts
   * - 0x100 to 0x1FF
     - ``ch_clk``
     - write path
   * - 0x200 to 0x2FF
     - ``eng_clk``
     - capture and pass control
   * - 0x300 to 0x3FF
     - ``eng_clk``
     - lane configuration (32 regressors)
   * - 0x400 to 0x7FF
     - ``eng_clk``
     - results memory (512 sums, two words each)
   * - 0x800 to 0xFFF
     - ``eng_clk``
     - accumulators (4,096 fields, two a word)

An address that is not listed below is refused with ``reg_err``, whether
read or written. A write to a read-only register or memory is refused with
``reg_err``. Bits that a register does not define read as 0 and are
ignored on a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - read-only
     - 0xADA30002
   * - 0x001
     - ``CLOCK_CTRL``
     - read-write
     - 0
   * - 0x002
     - ``STATUS``
     - read-only
     -
   * - 0x003
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0
   * - 0x004
     - ``IRQ_ENABLE``
     - read-write
     - 0
   * - 0x100
     - ``WR_CTRL``
     - read-write
     - 0
   * - 0x110 to 0x11F
     - ``PRECOMP[0..15]``
     - read-write
     - 0
   * - 0x200
     - ``CAP_CTRL``
     - read-write
     - 0
   * - 0x201
     - ``CAP_START``
     - read-write
     - 0
   * - 0x202
     - ``CAP_PERIODS``
     - read-write
     - 1
   * - 0x203
     - ``CAP_WINDOWS``
     - read-write
     - 1
   * - 0x204
     - ``CAP_STATUS``
     - read-only
     - 0
   * - 0x208
     - ``PASS_CTRL``
     - read-write
     - 0
   * - 0x209
     - ``PASS_STATUS``
     - read-only
     - 0
   * - 0x300 + 8r + k
     - ``REGRESSOR[r]`` word k
     - write-only
     - 0
   * - 0x400 + 2i + h
     - ``RESULT[i]`` half h
     - read-only
     -
   * - 0x800 + 128p + 2w + h
     - ``ACC[p][w]`` half h
     - read-only
     -

Local registers
~~~~~~~~~~~~~~~

``ID``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 15:0
     - ``REVISION``
     - 1 in releases 1.0 to 1.2, 2 from release 1.3
   * - 31:16
     - ``DEVICE``
     - 0xADA3

``CLOCK_CTRL``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``ENG_SEL``
     - source of ``eng_clk``: 0 ``sys_clk``, 1 ``ch_clk``
   * - 1
     - ``FORCE_SYS``
     - 1 holds the mux on ``sys_clk`` and clears its ``ch_clk`` side

A write that changes ``ENG_SEL`` is refused with ``reg_err`` while a
capture is armed, the accumulators are being cleared or a run is in
progress (``STATUS.CAPTURE_BUSY`` or ``STATUS.RUN_BUSY``). A write that
sets ``ENG_SEL`` to 1 is also refused while ``FORCE_SYS`` is 1 or while
``ch_clk`` is absent. A write that sets ``FORCE_SYS`` to 1 is accepted
only while ``ch_clk`` is absent and is otherwise refused. When accepted it
also sets ``ENG_SEL`` to 0, whatever the engine is doing, and ends a
capture that was armed (Capture). While ``FORCE_SYS`` is 1, a write of 0x0
is always accepted, and a write of 0x1 is refused and leaves ``FORCE_SYS``
at 1. A refused write changes neither field.

The forced switch withdraws the ``ch_clk`` selection at once, so a
``ch_clk`` that still runs is stopped by the normal handshake. 24
``sys_clk`` cycles after the write the enable of the mux's ``ch_clk`` side
is cleared. A ``ch_clk`` high phase that ``eng_clk`` is passing then ends
on its own falling edge, and no later rising edge of ``ch_clk`` reaches
``eng_clk``. 32 cycles after the write the mux ends a ``ch_clk`` stopped
high and may start ``sys_clk``, and ``eng_clk`` runs from ``sys_clk``
within 40 ``sys_clk`` cycles of the write. A ``ch_clk`` that returns
before the 24th cycle is stopped by the handshake within two of its rising
edges, and ``eng_clk`` may then move to ``sys_clk`` earlier. Engine
accesses made meanwhile wait for the switch. The same sequence follows the
assertion of ``sys_rst_n``.

After a change of ``ENG_SEL`` the mux stops the old source within 3 cycles
of that source and starts the new one within 3 cycles of the new source
after that, so ``eng_clk`` pauses for a few cycles and never has a short
phase. ``STATUS.ENG_ON_CH`` follows once the switch is complete, within 10
``sys_clk`` cycles plus 6 ``ch_clk`` cycles of the acknowledge of the
``CLOCK_CTRL`` write, and ``ENG_SWITCHED`` is set at most one ``sys_clk``
cycle later. Engine accesses made during a switch wait for it.

``STATUS``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``ENG_ON_CH``
     - ``eng_clk`` runs from ``ch_clk``
   * - 1
     - ``CH_CLK_ACTIVE``
     - ``ch_clk`` is running
   * - 2
     - ``CH_IN_RESET``
     - the channel domain is in reset
   * - 3
     - ``CAPTURE_BUSY``
     - a capture is armed or the accumulators are being cleared
   * - 4
     - ``RUN_BUSY``
     - a run of passes is in progress

``CAPTURE_BUSY`` and ``RUN_BUSY`` follow the engine within 3 ``eng_clk``
cycles plus 5 ``sys_clk`` cycles.

``ch_clk`` counts as absent when no ``ch_clk`` activity has reached the
``sys_clk`` domain for 16 consecutive ``sys_clk`` cycles, and as present
again at the first activity seen. The loss is reported at most 21
``sys_clk`` cycles after the last rising ``ch_clk`` edge. The detector is
cleared by a channel reset, so a channel in reset also counts as absent.

``IRQ_STATUS`` and ``IRQ_ENABLE``

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Set when
   * - 0
     - ``CAPTURE_DONE``
     - the last window of a capture has been accumulated
   * - 1
     - ``CAPTURE_ABORT``
     - a capture ended by ``CAP_CTRL.ABORT``, a channel reset or a forced switch
   * - 2
     - ``SHORT_WINDOW``
     - ``adc_valid`` fell before a window had its periods
   * - 3
     - ``OVERFLOW``
     - a field addition carried out of 16 bits
   * - 4
     - ``PASS_DONE``
     - the sums of a pass are in the results memory
   * - 5
     - ``RUN_DONE``
     - the last pass of a run is in the results memory
   * - 6
     - ``CH_CLK_LOST``
     - ``ch_clk`` became absent, or was absent with the channel out of reset when ``sys_rst_n`` ended (set in the first cycle after the reset). A channel that leaves ``ch_rst_n`` with ``ch_clk`` absent sets nothing, since a channel in reset counts as absent.
   * - 7
     - ``ENG_SWITCHED``
     - ``STATUS.ENG_ON_CH`` changed, in either direction

Each status bit is sticky and is cleared by writing 1 to it. Bits 0 to 5
are set within 8 ``eng_clk`` cycles plus 6 ``sys_clk`` cycles of their
event. An event in the same cycle as a clear of its bit leaves the bit
set. ``reg_irq`` is the OR of the status bits whose enable bit is 1, and
is registered.

``ENG_SWITCHED`` is set by every switch of the mux that changes
``STATUS.ENG_ON_CH``, to ``ch_clk`` or back to ``sys_clk``, and by the
forced switch of ``FORCE_SYS`` or of ``sys_rst_n`` as well. ``IRQ_STATUS``
is held at 0 during the reset, so a change of ``ENG_ON_CH`` in that time
sets nothing. Note that the switch back to ``sys_clk`` that ``sys_rst_n``
starts can complete after a reset of the minimum length has ended, up to
40 ``sys_clk`` cycles after the assertion (*Adare-WPC integration*,
Resets), and it then sets the bit once.

Channel registers
~~~~~~~~~~~~~~~~~

``WR_CTRL``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``SOURCE``
     - 0 the maximal-length sequence, 1 ``nrz_data``
   * - 1
     - ``ENABLE``
     - 0 holds ``wr_gate`` low

``PRECOMP[j]``, bits 5:0, is the delay code for a transition whose four
preceding bits form the index j.

Engine registers
~~~~~~~~~~~~~~~~

``CAP_CTRL``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``ARM``
     - write 1 to arm a capture; reads 1 while armed
   * - 1
     - ``ABORT``
     - write 1 to end an armed capture; reads 0
   * - 2
     - ``CLEAR``
     - write 1 to zero every accumulator; reads 1 while clearing

A write with more than one of these bits set is refused. ``ARM`` is
refused while a capture is armed, while clearing, while a run is in
progress or while ``eng_clk`` is not on ``ch_clk``. ``CLEAR`` is refused
while a capture is armed or a run is in progress, and takes 130
``eng_clk`` cycles. A ``CLEAR`` written while clearing is accepted and
starts the 130 cycles again. ``ABORT`` with no capture armed is accepted
and does nothing.

``CAP_START``, bits 7:0, is the pattern position of sample 0 in the first
valid cycle of each window (0 to 254; a write above 254 is refused).
``CAP_PERIODS``, bits 10:0, is the number of whole periods that each window
accumulates (1 to 1,024; other values are refused). ``CAP_WINDOWS``, bits
7:0, is the number of windows in a capture (1 to 255; 0 is refused). These
three are refused while a capture is armed.

``CAP_STATUS``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``ARMED``
     - a capture is armed
   * - 1
     - ``CLEARING``
     - the accumulators are being cleared
   * - 15:8
     - ``WINDOWS``
     - windows completed in the current or last capture

``PASS_CTRL``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``START``
     - write 1 to start a run; reads 1 while the run is in progress
   * - 7:4
     - ``FIRST_PHASE``
     - phase of the first pass
   * - 12:8
     - ``PHASE_COUNT``
     - passes in the run, 1 to 16

A run is ``PHASE_COUNT`` passes over phases ``FIRST_PHASE``,
``FIRST_PHASE`` + 1 and so on, modulo 16. A write with ``START`` set is
refused while a run is in progress, while a capture is armed or clearing,
or when ``PHASE_COUNT`` is 0 or above 16. A write with ``START`` clear
changes nothing and is accepted.

``PASS_STATUS``

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``BUSY``
     - a run is in progress
   * - 7:4
     - ``PHASE``
     - phase of the current or last pass
   * - 15:8
     - ``PASS_CYCLES``
     - ``eng_clk`` cycles from the start of the last completed pass to its last sum reaching the hold registers
   * - 23:16
     - ``PASS_INTERVAL``
     - ``eng_clk`` cycles between the starts of the last two passes of a run, 0 until the second pass of a run starts

Lane configuration
~~~~~~~~~~~~~~~~~~

Regressor r (0 to 31) is regressor r mod 4 of lane r / 4 and has eight
words. They are write-only: a read returns 0 with ``reg_err`` clear.

.. list-table::
   :header-rows: 1

   * - Word k
     - Bits
     - Field
     - Function
   * - 0
     - 0
     - ``MODE``
     - 0 dipulse, 1 derivative weights
   * - 0
     - 15:8
     - ``LAG``
     - lag in pattern positions, taken modulo 255
   * - 1 to 3
     -
     -
     - reserved, writes ignored
   * - 4 to 7
     - 31:0
     - ``WEIGHT``
     - signed weights for classes 4(k-4) to 4(k-4)+3, lowest class in bits 7:0

A configuration write during a run takes effect at once, and the sums of
the passes that it overlaps are undefined.

Results memory
~~~~~~~~~~~~~~

``RESULT[i]`` is the 40-bit sum of regressor r in phase p, at i = 32p + r.
Half 0 holds bits 31:0. Half 1 holds bits 39:32, sign-extended to 32
bits. A read of half 0 also latches the high part of that sum, and a read
of half 1 returns the high part latched by the most recent half-0 read
(0 after reset), whatever its index. Reading half 0 and then half 1 of one
sum therefore gives one consistent value even if a run overwrites the sum
between the two reads. Contents are not cleared by reset.

Accumulators
~~~~~~~~~~~~

``ACC[p][w]`` half h holds the 16-bit accumulators of phase p at positions
4w + 2h (bits 15:0) and 4w + 2h + 1 (bits 31:16), as two's complement.
Position 255 is only cleared and never accumulated. A read is refused
while a capture is armed or while clearing. Contents are not cleared by
reset, only by ``CAP_CTRL.CLEAR``.

Write path
----------

The write path runs on ``ch_clk`` and takes four bits a cycle. Bit i of
cycle n is ``d[4n + i]``. With ``WR_CTRL.SOURCE`` = 1 the bits are
``nrz_data``. With ``SOURCE`` = 0 they are the pattern bits at positions
``q``, ``q`` + 1, ``q`` + 2 and ``q`` + 3 (modulo 255), where ``q`` is 0
after a channel reset, advances by 4 modulo 255 in every cycle, and is 0
in the first cycle in which ``nrz_gate`` is sampled high after being low.
An ``nrz_gate`` that is high when ``ch_rst_n`` ends counts as rising in
the first cycle after it.

The pattern is the 255-bit maximal-length sequence with b[0] to b[7] equal
to 1 and b[k + 8] = b[k] XOR b[k + 2] XOR b[k + 3] XOR b[k + 4]. It begins
1111 1111 0000 1011.

For each bit, the transition flag is ``d[m] XOR d[m-1]``, and the index of
the precompensation table is ``{d[m-1], d[m-2], d[m-3], d[m-4]}`` with
``d[m-1]`` as bit 3. The history runs across cycles, whatever the gate,
and is all zeros after a channel reset. The code is ``PRECOMP[index]``
where the flag is 1, else 0. The gate is ``nrz_gate AND WR_CTRL.ENABLE``.

Inputs sampled at edge n appear on ``wr_trans``, ``wr_code`` and
``wr_gate`` from edge n + 3, which is four cycles after the formatter
launched them. In a cycle whose gate is 0, ``wr_trans`` and ``wr_code``
are 0. While ``ch_rst_n`` is low, ``wr_gate`` and ``wr_trans`` are 0 at
once, with or without ``ch_clk``, and ``wr_code`` from the first
``ch_clk`` edge after it falls. A ``WR_CTRL`` or ``PRECOMP`` write takes
effect for bits sampled at least two cycles after the write completes in
the channel domain.

Capture
-------

Capture takes four samples a ``ch_clk`` cycle into the accumulators of
their pattern positions and sampling phase. It runs only while
``eng_clk`` is on ``ch_clk``.

A window begins in the first cycle in which ``adc_valid`` is sampled high
after being low, and ends in the first cycle in which it is sampled low.
An ``adc_valid`` that is high when ``ch_rst_n`` ends counts as rising in
the first cycle after it. In the first cycle of a window, sample s (0 to
3) is at position ``CAP_START + s`` modulo 255, and the position advances
by 4 modulo 255 in each cycle. Each sample is added to
``ACC[adc_phase][position]`` of its own cycle. A window accumulates
exactly ``CAP_PERIODS`` x 255 samples, so every position receives
``CAP_PERIODS`` samples, and the samples after those are ignored. A window
that ends before its samples are taken ends the capture with
``SHORT_WINDOW``. The samples that it has already added stay.

A capture is armed by ``CAP_CTRL.ARM``. A window that had already begun
when the capture was armed is ignored. Once the last sample of the last
window has been added, the capture is complete, ``CAPTURE_DONE`` is raised
and ``ARMED`` falls, whether or not ``adc_valid`` has fallen. A capture
also ends, with ``CAPTURE_ABORT``, on ``CAP_CTRL.ABORT``, on a channel
reset, and on a forced switch to ``sys_clk``. Additions in progress are
completed or dropped whole, word by word.

One ``sys_clk`` cycle after the acknowledge of a ``FORCE_SYS`` write the
capture takes no more samples, and an armed capture ends with
``CAPTURE_ABORT`` on the next ``eng_clk`` edge. That edge is the first pulse
of a ``ch_clk`` that returns before the 24th cycle of the forced switch
(Local registers), and otherwise the first ``sys_clk`` edge of ``eng_clk``.

Any addition whose signed result does not fit 16 bits wraps and sets
``OVERFLOW``. With at most 1,024 periods of 6-bit samples in one capture
after ``CLEAR``, no position can overflow.

Compute
-------

A run starts on ``PASS_CTRL.START`` and makes one pass for each phase
requested. A pass broadcasts the 64 words of the phase's accumulators,
positions 0 to 255, to all 32 regressors, one word a cycle, with position
255 contributing nothing. Passes of a run follow each other every 64
``eng_clk`` cycles.

Regressor r with lag L, at position k (0 to 254), uses the class
``c = {b[k-L], b[k-L-1], b[k-L-2], b[k-L-3]}`` (indices modulo 255, b[k-L]
as bit 3). In dipulse mode its weight is +1 when b[k-L] is 1 and -1 when
it is 0. In derivative mode its weight is ``WEIGHT[c]``. The sum of the
pass is the sum over k of the weight times ``ACC[p][k]``, in 40-bit two's
complement. The accumulator clears at the start of every pass.

The sums of a pass reach the lanes' hold registers at most 79 ``eng_clk``
cycles after the pass starts, and are written to ``RESULT[32p + r]``
during the next 40 cycles. ``PASS_DONE`` is raised when the last of them
is written, and ``RUN_DONE`` with the ``PASS_DONE`` of the last pass.
``RUN_BUSY`` falls with ``RUN_DONE``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - firmware read of a result during a run, in a cycle in which the engine writes the results memory
     - the engine's write goes first and the read waits; the read returns either the old or the new sum of its index, depending on whether that sum has been written yet
   * - firmware read of an accumulator during a run
     - the broadcast reads go first; the read waits for a cycle in which its macro is free and returns the stored value
   * - firmware read of an accumulator while a capture is armed or clearing
     - refused with ``reg_err``
   * - ``ENG_SEL`` write while capture or run busy
     - refused with ``reg_err``; the mux is unchanged
   * - ``IRQ_STATUS`` clear of a bit in the cycle its event is raised
     - the bit stays set
   * - high half of a result after a run overwrote it
     - the value latched by the previous half-0 read
   * - channel or engine access while the target clock is absent
     - refused with ``reg_err``, see Resets and clocks
   * - configuration write during a run
     - takes effect at once; the overlapped sums are undefined

Resets and clocks
-----------------

``sys_rst_n`` resets the ``sys_clk`` and ``eng_clk`` domains, the register
port and the ``eng_clk`` mux, which selects ``sys_clk`` even if ``ch_clk``
has stopped. A capture or run in progress is lost without an event, and a
channel register access under way may still take effect in the channel
domain, without an acknowledge. The memories keep their contents. ``sys_rst_n`` must stay low for at least 32
``sys_clk`` cycles. From the first ``sys_clk`` edge after it falls, and
until ``reg_ack`` can be given, no request is taken, and ``reg_ack``,
``reg_err`` and ``reg_irq`` are 0. A request that is high when the reset
ends is taken in the first cycle after it.

``ch_rst_n`` resets the write path, the capture input stage and the
channel side of the register bridge, and leaves the mux alone. It must
stay low for at least 16 ``ch_clk`` cycles while ``ch_clk`` runs, and
``wr_gate`` and ``wr_trans`` are 0 from the moment it falls, whether or
not ``ch_clk`` runs. While the channel is in reset, samples are ignored,
an armed capture ends with ``CAPTURE_ABORT``, and a channel register
access is refused with ``reg_err``. ``STATUS.CH_IN_RESET`` is 1 from at
most 4 ``sys_clk`` cycles after ``ch_rst_n`` falls until at most 3
``ch_clk`` cycles plus 4 ``sys_clk`` cycles after it rises. Channel accesses
are accepted again once ``STATUS`` shows ``CH_IN_RESET`` 0 and
``CH_CLK_ACTIVE`` 1.

When ``ch_clk`` is absent, every channel register access is refused with
``reg_err``. While ``eng_clk`` is on ``ch_clk`` and ``ch_clk`` is absent,
every engine access is refused too. An access that is already waiting
when the clock becomes absent is refused then. A write refused this way
may still take effect in its domain within 4 cycles of that clock's
return.

If ``ch_clk`` stops while the engine runs from it, firmware recovers by
writing ``FORCE_SYS`` to 1 and then to 0, or by ``sys_rst_n``. Either
works with ``ch_clk`` stopped high or low.
