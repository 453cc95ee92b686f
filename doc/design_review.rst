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

4 Compact derivative
====================

The derivative's plan (specification, section 10) was reviewed before its
first layout against the requirements, the specification and the plan
alone, with the kit's LEF and Liberty files for pin counts and delays.
Cases D1 to D15 came from that review, and the plan was fixed before the
first layout. The findings are listed below with the run or check that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The stack, centred, reached 103.2 um under a bank column at each end.
       The base's cut counts miss the nets that passed its 23 um gaps to the
       openings, so they are a lower bound there. The lanes and output unit
       (about 0.38 mm2) do not fit the band's east end (0.239 mm2 at the
       placement density) and spill into an opening, which loads a pinch
       with the window's 184 or more wires to the lanes: 466 of 336 derated
       tracks below the stack (139 %) or 650 of 527 above it (123 %).
     - Serious
     - The stack's east end stands 23.04 um inside the openings, as in the
       base, and the whole overhang (229.44 um) lies at the west end, where
       the input and pile-up traffic passes. The band's east end takes no
       density cap.
     - Global-route overflow of the first layout, read pinch by pinch on the
       congestion map (run c1)
   * - D2
     - The bank channel's 24 % left out the halos, the BIST tie cells and the
       hold cells into the macros, whose data and mask hold is 1.05 to
       1.09 ns at the slow corner (section 8.3 gave 0.85 to 1.0 ns). With two
       delay cells a pin the channel could reach 49 to 59 %, over its 50 % cap.
     - Moderate
     - Measured on the base's layout (rel4): 18,100 um2 a channel, of which
       105 to 194 um2 are delay cells, which is 41 % of the rows between the
       halos of an 80 um channel. Section 8.3's hold range is corrected.
     - Channel cell area of the derivative's routed layout; hold at the slow
       and fast corners in sign-off
   * - D3
     - The die is 2,126 um2 under the goal of 3,235,000 um2. Three more sites
       (3,235,003 um2) or one more row (3,241,143 um2) break it, and sizing
       the core again from a netlist with 0.12 % more area would add them.
     - Moderate
     - The core is fixed at 2,147.04 x 1,432.62 um, and the floorplan check
       holds the die area to the goal of the limits.
     - ``scripts/check_floorplan.py`` in CI; the ``die_area_um2`` goal in
       sign-off
   * - D4
     - The edge and order of the ports rested on a frozen check that the
       derivative's limits do not hold, and a frozen check of the base's
       macros or grid would fail by construction.
     - Moderate
     - The floorplan check compares every port's edge and order with the
       base's placed DEF (seen to fail with two pins swapped). The sign-off
       configuration's frozen check keeps only ports and pin order.
     - ``scripts/check_floorplan.py`` in CI; the frozen check of the
       derivative's whole sign-off run
   * - D5
     - The idle-power limit (15 % of full load) had no figure or check for
       the derivative.
     - Moderate
     - Expected near the 120 MHz revision's 12.3 %; ``make idle-power`` runs
       on the derivative's routed layout in ``make signoff``.
     - ``make idle-power LAYOUT=compact``
   * - D6
     - The farthest clock sink is about 2.48 mm from the clock pin, round the
       stack and along a south bank channel, not 1.8 mm, and the base's
       about 2.56 mm. The 2.0 ns budget lay under the base's 2.014 ns.
     - Minor
     - Budget 2.1 ns at the slow corner; the channel-end capture registers
       keep one gate level.
     - ``make insertion-delay LAYOUT=compact`` at all corners
   * - D7
     - The stage budget left out the derates on clock paths that two units
       behind different gates do not share: 0.05 x 1.5 ns x 2 = 0.15 ns, so a
       6.9 ns stage misses by 0.046 ns.
     - Minor
     - Stated in section 10.7; the repair on the built tree times it.
     - Sign-off setup at 120 MHz, slow corner, 5 % OCV
   * - D8
     - The 512x64 clock-to-output is 6.48 to 6.50 ns at the clock slews and
       loads seen here, not 6.4 ns, so the wire has 0.87 ns, not 0.97 ns.
     - Minor
     - Sections 8.2, 9 and 10.7 give 6.5 and 0.87 ns.
     - Sign-off setup on the capture paths
   * - D9
     - A port buffer adds 0.11 to 0.29 ns at the slow corner, not about
       0.1 ns. No port budget fails (line integrals +1.42 ns).
     - Minor
     - Section 10.7 states up to 0.3 ns.
     - Sign-off port budgets
   * - D10
     - The IR estimate stated no supply and left out the macros' 13.4 mW at
       120 MHz. Scaled, the drop is 1.36 mV, 0.11 % at 1.2 V.
     - Minor
     - Section 10.5 gives the supply and the macro current.
     - Static IR drop in sign-off
   * - D11
     - The stack's drop did not split the passages in the ratio of their
       traffic (466 : 282 against 138.31 : 88.31).
     - Minor
     - With the overhang at the west end, the drop is 30 um (143.31 and
       83.31 um against the west end's 466 and 248 nets).
     - Global-route overflow of the first layout (run c1)
   * - D12
     - A 512x64 macro has 348 signal pins, not 351 (three are supply pins),
       and 142 of them are BIST inputs tied off, so a channel faces 696
       signal pins.
     - Minor
     - Corrected in section 10.3.
     - None needed
   * - D13
     - The plan's short statement gives a core of 1,431 um (378.6 rows) and a
       die of 3,230,000 um2, which are off the row grid.
     - Minor
     - The specification gives 2,147.04 x 1,432.62 um and 3,232,874 um2.
     - ``scripts/check_floorplan.py`` (outline)
   * - D14
     - Section 10.7 said the margins were as in the base, which repaired
       setup to 0.36 ns, and left open whether a post-route repair runs.
     - Minor
     - Section 10.7 states 0.1 ns and the post-route stage.
     - Sign-off setup at 120 MHz
   * - D15
     - The plan named no hand-off views and no east-edge pin region.
     - Minor
     - Sections 10.4 and 10.8 state both.
     - ``make handoff`` with the derivative's views

After runs c1 to c3 the stack moved against the east core edge, which
changes the floorplan's architecture, so the revised plan (specification,
section 10, as it then stood) was reviewed again in the same way, apart
from its writing. Cases D16 to D22 came from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D16
     - The cut table lumped the window channel's mouth (80 um, 305 derated
       tracks) into the stack's west face. With the channel open to the west
       only and the whole 3 x 3 window in it (section 7.2), the mouth carries
       about 306 nets (100 %), and the window's 504 flip-flops alone fill the
       channel's rows at the placement density.
     - Moderate
     - The mouth is stated on its own in section 10.3, and the channel's cap
       of 50 % keeps most window registers west of the mouth, behind the 20 %
       box. The remaining overflow of the layout sits at the mouth's lower
       corner.
     - Global-route overflow at the mouth (runs c11a and c14)
   * - D17
     - 18 of the 67 line-integral pins stand over the lower passage, while the
       output unit sits in the upper one, so their wires go round the stack's
       west face (1.16 to 1.93 mm, 0.42 to 1.35 ns), in the worst case all
       of the port's budget.
     - Moderate
     - Tried in run c15, all 67 pins over the upper passage: global routing
       ended 287 tracks over, against 2, so the pins stay over both passages
       and section 10.7 names the detour; sign-off times the ports.
     - Port budgets in the derivative's sign-off; run c15
   * - D18
     - Section 10.3 asks for no global-route overflow, and its best run ended
       4 tracks over.
     - Moderate
     - Not met: the best layout (run c14) ends 2 tracks over on two edges
       that each have a free track; ``signoff/pending`` lists it with its
       cause, and detailed routing closes with no violation.
     - Global route of the derivative's flow; ``signoff/pending``
   * - D19
     - The output unit is mostly flip-flops (755 or more), so it fills 84 to
       91 % of the upper pocket at the placement density, not the 0.046 mm2
       that its cell count gives.
     - Minor
     - None needed: the unit fits, and a spill into the band costs only wire.
     - Placement of the derivative (runs c4 to c14)
   * - D20
     - The stage budget keeps 0.1 ns for wire, about 0.2 mm, while the stack's
       move lengthens some register paths to about 1.9 mm (0.7 to 1.4 ns).
     - Minor
     - Section 10.7 names these paths; the repair on the placed and routed
       design measures them.
     - Sign-off setup at 120 MHz
   * - D21
     - The port buffer's "up to 0.3 ns" holds only below about 0.12 pF; no
       load was stated.
     - Minor
     - Section 10.7 gives 0.27 to 0.31 ns at 0.094 pF.
     - Sign-off port budgets
   * - D22
     - The 20 % box before the mouth and the 50 % corner squares overlap, and
       the plan did not say which holds.
     - Minor
     - Section 10.3 states the squares' quarters, and that where they overlap
       both caps go to the placer; which it applies was not checked.
     - Placement of the derivative

The review also worked these cases and found them sound: the core and die
from 65 % at 1.5:1 (2,147.04 x 1,432.62 um, 64.92 %, 3,232,874 um2), the
vertical stack of banks, band and passages, the rows between the halos, the
derated capacities and shares of each cut, the macros' pins (all on Metal2
at the south edge, 1,531 timed inputs), the escapes of 696 pins from a bank
channel, the pin pitches on each edge, the port shares of the interface
periods and the port slacks, the stage arithmetic, both SRAM read paths, the
crossings between ``clk`` and ``clk_axi``, static IR drop (at most 0.13 %),
insertion delay with one gate level, the pile-up pass and the free area
after the macros (1.57 mm2, 51 % filled by the base's cells).
The second review found these sound: the passages' heights (156.32 and
70.30 um) and rows, the gcell alignment of the window channel's lower edge,
line 2's registers in the lower pocket (35 to 39 %), the area west of the
stack and in the openings (76 % at the placement density), the outline, the
pin pitches, the port shares, the cut table's arithmetic, both SRAM read
paths, the passages' mouths, insertion delay at 2.27 to 2.54 mm, the power
grid over the moved stack (1.36 mV, 0.11 %) and the macros' blockages.
