SRAM clocks 02: the capture test
================================

The SRAM clock check of *SRAM clocks 01* ran the compute workload alone, in
which an accumulator macro is written in about 1% of the cycles. The check
now runs the top bench's ``+test=capture`` as well, whose captures keep
every accumulator macro's write clock and its read-modify-write read clock
running for tens of thousands of cycles, with ``eng_clk`` on ``ch_clk``.
The monitor, the bench and its build are unchanged, and the program that
one build writes runs both tests.

The runs are sram-clocks-02-rtl, sram-clocks-02-final, sram-clocks-02-bad,
sram-clocks-02-capture-bad and sram-clocks-02-write-on at commit 7e53394,
on two threads:

.. code-block:: text

   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks
   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks-rtl
   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks-bad
   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks-capture-bad
   make THREADS=2 TOP_THREADS=2 CHECK_THREADS=2 check-sram-clocks-bad \
     SRAM_CLOCK_BAD_INSTANCE=u_acc_ram5 SRAM_CLOCK_BAD_GATE=u_write_gate \
     SRAM_CLOCK_BAD_PIN=wclk SRAM_CLOCK_BAD_DIR=build/checks/sram_clocks/write_on

The final netlists are those of release 2.0 (release-2.0, the clean build
of commit b77ee88), written again by ``check-sram-clocks`` from a copy of
that build's final DEFs. Their SHA-256 begin ``20f5b765c52efa56`` (lane)
and ``788fb17787a7a9ab`` (top), as in the release's record. The same
targets will take these figures again on release 3.0's layouts.

Capture workload
----------------

``+test=capture`` is the bench's own capture test (*Adare-WPC plan*,
section "Verification"). It clears the accumulators with ``eng_clk`` on
``ch_clk``, runs windows of one to three periods at several phases and
start positions, a window already open when armed, one that closes early
and an abort, then a capture of one window of 1,024 periods of -32, two
overflowing captures (the first with ``ch_clk`` at a quarter of its rate)
and a pass in capture mode, and switches ``eng_clk`` back to ``sys_clk``.
Its seed is -1999571931, drawn from the test's name, with ``sys_clk`` at
0.941 ns and ``ch_clk`` at 1.176 ns. The 1,024-period window holds the
sustained accumulation. Counted from the RTL run's record,
``u_acc_ram0``'s writes come at most 16 cycles apart from cycle 30,011 to
cycle 95,283 (65,272 cycles), and that stretch holds 14,336 of its 14,887
writes. No bench file was added.

The test reaches the results macros only in its closing pass over one
phase, so they are allowed to stay idle in this workload. An idle pin must
still have a record that covers every cycle and no edge, because every edge
in a cycle without an access fails. Every accumulator pin must have
accesses in both workloads.

========  ===================  ====================  ==========================
Workload  Bench test           ``eng_clk`` cycles    Pins allowed to stay idle
                               (RTL)
========  ===================  ====================  ==========================
compute   ``+test=workload``   64,833                none
capture   ``+test=capture``    102,112               ``u_res_ram0``,
                                                     ``u_res_ram1``
========  ===================  ====================  ==========================

Each workload is judged into a folder of its own (``compute/`` and
``capture/`` beside the bench's build), and every verdict line names its
workload.

Results
-------

Both workloads passed on the RTL and on the final netlists, with no edge
without an access and no access without an edge on any of the 18 pins:

.. code-block:: text

   PASS sram clocks (compute): 18 pins, every clock edge in a cycle with an access and every access with its edge
   PASS sram clocks (capture): 18 pins, 1 of them idle, every clock edge in a cycle with an access and every access with its edge

Capture workload, accesses and edges by pin (102,112 cycles on the RTL and
102,111 on the final netlists):

==========================  ====  ========  ========  ========  ========
Instance                    Pin   RTL                 Final netlists
--------------------------  ----  ------------------  ------------------
\                                 Accesses  Edges     Accesses  Edges
==========================  ====  ========  ========  ========  ========
``u_capture.u_acc_ram0``    rclk     8,691     8,691     8,691     8,691
``u_capture.u_acc_ram0``    wclk    14,887    14,887    14,888    14,888
``u_capture.u_acc_ram1``    rclk     8,698     8,698     8,698     8,698
``u_capture.u_acc_ram1``    wclk    14,887    14,887    14,888    14,888
``u_capture.u_acc_ram2``    rclk     8,691     8,691     8,691     8,691
``u_capture.u_acc_ram2``    wclk    14,887    14,887    14,888    14,888
``u_capture.u_acc_ram3``    rclk     8,698     8,698     8,698     8,698
``u_capture.u_acc_ram3``    wclk    14,888    14,888    14,889    14,889
``u_capture.u_acc_ram4``    rclk     8,696     8,696     8,696     8,696
``u_capture.u_acc_ram4``    wclk    14,888    14,888    14,889    14,889
``u_capture.u_acc_ram5``    rclk     8,702     8,702     8,702     8,702
``u_capture.u_acc_ram5``    wclk    14,889    14,889    14,890    14,890
``u_capture.u_acc_ram6``    rclk     8,693     8,693     8,693     8,693
``u_capture.u_acc_ram6``    wclk    14,889    14,889    14,890    14,890
``u_capture.u_acc_ram7``    rclk     8,702     8,702     8,703     8,703
``u_capture.u_acc_ram7``    wclk    14,631    14,631    14,632    14,632
``u_results.u_res_ram0``    clk          0         0         0         0
``u_results.u_res_ram1``    clk         64        64        65        65
==========================  ====  ========  ========  ========  ========

Compute workload, accesses and edges by pin (64,833 cycles on the RTL and
64,832 on the final netlists):

==========================  ====  ========  ========  ========  ========
Instance                    Pin   RTL                 Final netlists
--------------------------  ----  ------------------  ------------------
\                                 Accesses  Edges     Accesses  Edges
==========================  ====  ========  ========  ========  ========
``u_capture.u_acc_ram0``    rclk     6,597     6,597     6,597     6,597
``u_capture.u_acc_ram0``    wclk       704       704       705       705
``u_capture.u_acc_ram1``    rclk     6,598     6,598     6,598     6,598
``u_capture.u_acc_ram1``    wclk       704       704       705       705
``u_capture.u_acc_ram2``    rclk     6,600     6,600     6,600     6,600
``u_capture.u_acc_ram2``    wclk       704       704       705       705
``u_capture.u_acc_ram3``    rclk     6,596     6,596     6,596     6,596
``u_capture.u_acc_ram3``    wclk       704       704       705       705
``u_capture.u_acc_ram4``    rclk     6,614     6,614     6,614     6,614
``u_capture.u_acc_ram4``    wclk       704       704       705       705
``u_capture.u_acc_ram5``    rclk     6,598     6,598     6,598     6,598
``u_capture.u_acc_ram5``    wclk       704       704       705       705
``u_capture.u_acc_ram6``    rclk     6,597     6,597     6,597     6,597
``u_capture.u_acc_ram6``    wclk       704       704       705       705
``u_capture.u_acc_ram7``    rclk     6,598     6,598     6,599     6,599
``u_capture.u_acc_ram7``    wclk       704       704       705       705
``u_results.u_res_ram0``    clk     13,344    13,344    13,344    13,344
``u_results.u_res_ram1``    clk     13,312    13,312    13,313    13,313
==========================  ====  ========  ========  ========  ========

The compute figures are those of *SRAM clocks 01*. The final netlists show
the same difference from the RTL in both workloads: one cycle fewer, and a
first cycle that holds an access with its edge on all eight write ports,
on ``u_acc_ram7``'s read port and on ``u_res_ram1``.

In the capture test the accumulator write clocks run on 14.3 to 14.6% of
the cycles and their read clocks on 8.5%, against 1.1% and 10.2% in the
compute workload. There are fewer reads than writes, since a request for
the word that the bank's write stage holds takes the forwarded sum and its
macro read is suppressed.

Bad cases
---------

All three copies of the RTL passed the bench in both workloads
(``BENCH PASS``), since a macro ignores an edge without its enable.

================================  =====================  =====================
Copy of the RTL                   Compute workload       Capture workload
================================  =====================  =====================
``u_acc_ram3.u_read_gate``        refused, 58,237 edges  refused, 93,414 edges
enable tied high                  without access         without access
``u_acc_ram5.u_write_gate``       refused, 64,129 edges  refused, 87,223 edges
enable tied high                  without access         without access
``u_acc_ram5.u_write_gate``       passed                 refused, 8 edges
enable OR'ed with                                        without access
``bank_overflow[5]``
================================  =====================  =====================

``check-sram-clocks-bad`` still refuses the first copy on its compute line
(sram-clocks-02-bad):

.. code-block:: text

   FAIL sram clocks (compute): u_capture.u_acc_ram3.u_macro/rclk: 58237 edges without access, the first in cycle 1
   refused as expected: build/checks/sram_clocks/bad/check.log

A write gate tied high is refused by the compute workload too
(sram-clocks-02-write-on), since that workload writes each accumulator
macro in only 704 of its cycles. It therefore cannot show what the
capture test adds.

The capture-only case is written by ``tests/cases/sram_gate_on_overflow.py``.
``u_acc_ram5``'s write gate is opened by its bank's overflow flag as well,
which is set in the cycle after an overflowing write. The compute
workload's sums never overflow, so it passes the copy. The capture test
overflows in its last two captures, and ``check-sram-clocks-capture-bad``
wants both verdicts (sram-clocks-02-capture-bad):

.. code-block:: text

   PASS sram clocks (compute): 18 pins, every clock edge in a cycle with an access and every access with its edge
   FAIL sram clocks (capture): u_capture.u_acc_ram5.u_macro/wclk: 8 edges without access, the first in cycle 97469
   refused as expected: build/checks/sram_clocks/capture_bad/check.log

Its ``wclk`` row reads 14,889 accesses and 14,897 edges, and every other
pin's figures are those of the RTL.

The script's new input was also seen to fail on the RTL's capture record.
Without the idle list it refuses ``u_res_ram0`` (``102112 cycles and 0
accesses, nothing to judge``). It refuses an idle pin that is not an SRAM
pin, a record with ``u_res_ram0``'s lines taken out (``no record``), and a
copy whose ``u_res_ram0`` run has one edge a cycle (``102113 edges without
access``).

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Of which
   * - RTL (``check-sram-clocks-rtl``)
     - 12.9 s
     - build and both workloads
   * - bad case (``check-sram-clocks-bad``)
     - 12.1 s
     - build and both workloads
   * - capture-only bad case (``check-sram-clocks-capture-bad``)
     - 13.0 s
     - build and both workloads
   * - RTL and final netlists (``check-sram-clocks``)
     - 17 min 17 s
     - views 16 s, RTL 9 s, netlist build 41 s, compute 9 min 17 s,
       capture 6 min 51 s

The capture test simulates 120.4 us against the compute workload's 61.6 us
and still took less time on the netlists.

Targets
-------

``check-sram-clocks``, ``check-sram-clocks-rtl`` and
``check-sram-clocks-bad`` keep their names and now run both workloads.
``check-sram-clocks-capture-bad`` is new. It is not yet among the CI
steps or among the bad cases that ``make own-checks-bad`` runs, which are
taken from the own checks' names. ``SRAM_CLOCK_WORKLOADS=compute`` or
``capture`` runs one workload alone.

Not checked
-----------

* ``eng_clk`` now runs on ``ch_clk`` through most of the capture test, at
  the full and at a quarter rate, and both tests switch the mux. *SRAM
  clocks 01* says that ``eng_clk`` stays on ``sys_clk`` in the compute
  workload, but that workload's first step captures with ``eng_clk`` on
  ``ch_clk`` too. Scan shift, where ``scan_en`` enables every gate, is still
  not run.
* The runs have no delays and two states. Glitches, pulse widths and unknown
  values on the gated clocks are not seen, and only rising edges are
  counted.
* The results macros see one pass in the capture test, and ``u_res_ram0``
  is not accessed there.
* The synthesized netlists (``check-sram-clocks-synth``) were not run.
* The netlists' access in their first cycle was not traced to its cause.
