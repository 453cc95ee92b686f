===========================
Langeland-PCP design review
===========================

1 Method
========

Before any design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it step by step: ordinary operation,
limits, errors and mode changes, and the budgets across boundaries and
corners. Only faults that a failing case shows are listed. The plan was then
fixed, and no requirement was eased. Cases R1 to R9 came from that review, and
S1 to S4 from a second reading of the plan.

2 Findings
==========

The findings are listed below with the testbench run or the flow run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Continuous views with ``li_ready`` high. The output held three results
       while a result took 14 to 25 cycles to reach ``li``, so credits allowed
       three slots per latency, or 10,000 to 17,700 cycles per view against
       6,144. Row-0 slots took credits that no result returned, which could
       deadlock the first view after reset.
     - Serious
     - Result FIFO sized from the latency, one result per slot. Only slots
       that yield a result take a credit.
     - ``+test=workload`` (``bench_view_cycles`` at most 6,144), ``+test=backpressure``
   * - R2
     - Back-to-back views. With buffer = y mod 3, the next view's row 0 was
       written to buffer 0 while the drain read row 30 of the previous view
       from it, at the same address in the same slot.
     - Serious
     - Row pointer modulo 3 that runs on across views. Zero rule from the
       pixel counter.
     - ``+test=workload`` (last rows against the model), macro-access assertion
   * - R3
     - Slots every three cycles into a three-stage loop. A pixel entered only
       when its context returned, so pixels left after 9, 13, 17, 18, 22 or
       26 cycles and both lanes were claimed twice in one cycle.
     - Serious
     - Free-running slot grid. Slot g takes context g mod 3 and leaves
       through a realignment of 2 - (g mod 3) cycles.
     - Fixed-latency and lane-claim assertions, ``+test=workload``, ``+test=gapped``
   * - R4
     - A beat one cycle late started its slot off the grid, and a dead-time
       read and a gains read of bank 0 fell in one cycle on one single-port
       CAL macro.
     - Serious
     - Free-running slot grid, so a late beat waits for phase 0. The two CAL
       reads in different fixed phases.
     - ``+test=gapped``, macro-access assertion
   * - R5
     - ``RUN`` cleared after the last beat with about 70 slots in flight.
       Coefficient and calibration writes returned OKAY and changed the last
       row's results. Calibration read-back returned a stale capture register,
       because the bank gate opened only for pixels in flight.
     - Serious
     - ``STATUS.BUSY``. Clearing ``RUN`` finishes the view and its drain.
       SLVERR for calibration accesses and coefficient writes while ``RUN``
       or ``BUSY`` is 1. The bank gate opens for host accesses.
     - ``+test=run_clear``, ``+test=readback``, ``+test=regs``
   * - R6
     - An early view-start flag at pixel 1 held ``cnt_ready`` low for 2,047
       padding slots (6,141 cycles). The deserializer overflowed and about 195
       later views came out short.
     - Serious
     - No padding. One result per accepted pixel, ``li_sof`` on each view's
       first result, and the next view waits at most 65 slots for the drain.
     - ``+test=framing``
   * - R7
     - ``rst_n`` alone after 700 results of a view. A framer that counts 2,048
       results stayed shifted by 700 pixels in every later view.
     - Serious
     - ``li_sof`` on the output. The integration notes require the framer to
       align on it.
     - ``+test=rst_core``
   * - R8
     - A 7.2 ns logic budget left no room for the scan flip-flop. Such a stage
       has -0.21 ns of slack at 120 MHz though +0.14 ns at 115 MHz, and the
       120 MHz revision allows no RTL change.
     - Serious
     - Logic budget of 6.9 ns at 120 MHz. The base flow repairs setup with a
       margin of at least 0.36 ns.
     - Placed and routed timing runs at 120 MHz, ECO rounds
   * - R9
     - The clock to the far bank's capture registers crossed about 2.5 mm of
       wire, two gate levels and a buffer after the drive-1 gate, 2.8 to
       3.2 ns with derate against the 3.0 ns limit.
     - Serious
     - One gate level for the capture registers, with the bank gate in the
       middle of its channel. Tree branches budgeted for the channel ends.
     - Insertion-delay script, every sink and corner
   * - S1
     - A reset asserted asynchronously cleared the registers that face the
       SRAM macros part way through a cycle. A macro could see a partly
       cleared address, data or enable and change calibration data.
     - Serious
     - Synchronous assertion in both reset synchronizers. Macro-facing and
       crossing registers reset synchronously.
     - ``+test=rst_core``, ``+test=rst_axi``, ``+test=readback``
   * - S2
     - ``RUN`` cleared during an incomplete view. Either the view stayed open,
       ``BUSY`` stayed high and calibration was locked out, or the next scan's
       beats completed it and two scans were mixed in one view.
     - Serious
     - ``BUSY`` covers the open view. ``CTRL.FLUSH`` ends it as a short view.
     - ``+test=run_clear``, ``+test=framing``
   * - S3
     - The crossings between ``clk`` and ``clk_axi`` were timed with no
       allowance for skew between the two clock pins, so a skew at the chip
       boundary could break setup or hold on a crossing path.
     - Serious
     - 150 ps added to the inter-clock setup and hold uncertainty in both
       directions, and stated in the integration notes.
     - Placed and routed timing runs
   * - S4
     - ``rst_n`` alone while an AXI4-Lite transaction was accepted. The
       transaction got no response and ``WREADY`` stayed open, so the host
       could hang.
     - Serious
     - All AXI4-Lite READY signals low while the ``clk`` domain is in reset.
       An outstanding transaction is answered with SLVERR.
     - ``+test=rst_core`` (transaction in flight, access in the first cycle
       after the reset)

3 Cases found sound
===================

The review also worked these cases and found them sound: the fit of the macros
and pins in a core of about 2,400 um by 1,600 um, the SRAM read paths with
capture at the pins, the pile-up pass split over three stages, the port
budgets, static IR drop with the TopMetal1 and TopMetal2 grid, the bank change
at pixel 512, and the line-buffer accesses within a view. They are covered by
the placed and routed timing runs, the sign-off and ``+test=workload``.
``s_axi_aresetn`` alone is covered by ``+test=rst_axi``, and zero-count pixels
and saturations by ``+test=extremes``. Hold into the SRAM inputs, 0.85 to
1.0 ns at the slow corner, was added to the budgets.
