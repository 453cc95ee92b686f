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

5 Power recovery of the compact derivative
==========================================

The plan for the derivative's power recovery (specification, section 11) was
reviewed before its first layout against the requirements, the
specification, the power and timing runs of release 1.3 (rel5) and the
synthesis without the reset exceptions that section 11.1 cites. Enable
duties were taken from the per-pin activity of the full-load and idle power
runs, gate and buffer delays from the kit's Liberty, and slacks from the
derivative's sign-off timing. No layout, synthesis or sign-off run was made
for the review. Cases P1 to P12 came from it, and the findings are listed
below with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The figures of section 11.1 (441 gates, 3,134 bits, 6,240 fewer
       cells) come from a synthesis at the base's 8.70 ns, as its log
       states, not at the 8.333 ns of section 11.3. In that synthesis the
       path from ``u_output.read_ptr_q[3]`` to ``li_data[14]`` kept only
       0.040 ns by the synthesis's own estimate, and at 8.333 ns the
       internal share of an output path falls by 0.199 ns (55 % of
       0.363 ns). A build that misses its clock while enables are late is
       rebuilt without gates and the better netlist stands, so lever 1 can
       shrink to a part of its estimate, and levers 2 to 4 give at most
       1.8 mW against the 4.52 mW needed. The log also reads otherwise
       than section 11.1. In it, 36 bits keep a multiplexer beside a gate,
       35 bits in small sets and 51 late or untimed bits get none, and the 2.3 %
       counts the macros, while the standard cells (buffers aside) fall by
       6.0 %, from 644,482 to 605,998 um2.
     - Serious
     - The derivative is synthesized at 8.333 ns, and its log was read
       before the first layout. The clock is met with the reset ports
       timed as inputs and the same gate count (441 gates for 3,134 bits).
       Section 11.1 gives the log's figures as they stand, with the
       standard cells' 6.0 %.
     - The derivative's synthesis log (gates, gated bits, clock met) in CI,
       ``make idle-power LAYOUT=compact``
   * - P2
     - Section 11.4 takes one cell level of about 0.2 ns behind each
       inferred gate, and section 11.3 no tree behind it. In release 1.3
       the one inferred gate (``clockgate$_1``, four registers) got a
       buffer from the tree builder (``clkbuf_0__000724_``,
       ``sg13g2_buf_2``), so a gated register gains a gate and a buffer,
       about 0.32 ns at the slow corner. Of the 441 gates, 375 are clocked
       by a gate of the RTL (``u_output`` 106, ``u_regs`` 116,
       ``u_window`` 87, ``u_pileup`` 38, each bank 7), so their registers
       pass two gate levels. The farthest sinks are now bank 0's channel
       registers at 1.912 ns, and its ``byte_en_q``, ``din_q`` and
       ``addr_q`` (49 bits a bank) are gated, so these launch registers
       reach about 2.2 ns, over the 2.1 ns of section 10.6 and against the
       one gate level that sections 5 and 8.4 give the bank channel. A
       drive-1 gate that drives eight registers itself has 0.105 to
       0.167 ns of clock slew at the typical corner for 23 to 39 fF,
       against sign-off's 150 ps.
     - Moderate
     - Section 11.4 counts a gate and a buffer (about 0.32 ns at the slow
       corner). The banks' registers (196 bits, about 0.27 mW of the
       saving) are left out of register-level gating, so every register
       of a bank channel keeps one gate level and the budget of section
       10.6 holds.
     - ``make insertion-delay LAYOUT=compact`` at all corners, sign-off's
       clock slew and port skew (0.105 ns of 0.5 ns today, on
       ``u_cal.g_bank[0].din_q[28]``)
   * - P3
     - Placement repairs setup on ideal clocks, where a gate's lead over
       its registers does not show, so only the repair after the tree sees
       the enable endpoints and the later launch of gated registers. In
       release 1.3's sign-off timing, 1,846 setup endpoints are launched
       by registers that the new synthesis gates and captured by ungated
       ones, the least at +0.578 ns (``u_window.centre_e_q[57]`` to
       ``g_lane[0].u_lane.edge_sum[28]``), and they lose about 0.34 ns with
       the late derate. At the fast corner 553 hold endpoints are captured
       by such registers from ungated launch points, 86 of them under
       0.15 ns (46 scan shift paths and 37 from ``s_axi_wdata`` into
       ``u_axi.req_wdata_o``, the least +0.097 ns), which a capture about
       0.13 ns later turns into hold repairs, at AXI4-Lite inputs too.
     - Minor
     - None needed beyond the repair after the tree. Section 11.4 gives
       0.32 ns, names these paths and counts the added up-sizing and hold
       cells against lever 3.
     - Sign-off setup and hold at the slow, typical and fast corners, port
       budgets, repair cell counts in the run record
   * - P4
     - Each synthesis with inferred gates among those that section 11.1
       cites, the one without the reset exceptions included, warns that
       from power-up the cells give an unknown value where the RTL has
       one. The base's synthesis gives no such warning. The four-state
       reset check on the routed netlist (no control output unknown in
       400 cycles) and sign-off's netlist runs have passed only netlists
       without it, and section 11.4 names neither.
     - Moderate
     - The four-state reset check ran on the derivative's synthesized
       netlist before the first layout and found no unknown control
       output in 400 cycles, so no register was left out for it. The
       testbench's netlist runs are sign-off's, on the synthesized
       netlist, and the four-state check runs again on the routed one.
     - Four-state reset check and sign-off's netlist runs, on the
       synthesized and the routed netlist
   * - P5
     - The derivative's synthesis needs the reset ports timed as plain
       inputs. A switch for that in the shared interface constraints, or a
       new file beside them, changes an input of the base's synthesis and
       of the base's clock tree, which depend on every constraint file.
       The next ``make signoff`` then synthesizes the base again and
       rebuilds the base, the 120 MHz revision and the 130 MHz grade from
       the tree on. Their release rests on DEFs equal byte for byte to
       release 1.2's, and the frozen design's scripts must stay as they
       are.
     - Moderate
     - Not taken as proposed, since the synthesis constraints source
       the interface constraints by a fixed path. The exceptions stand
       behind a variable that only the derivative's synthesis
       constraints set, with every command in its old order. The base's
       synthesis rebuilt with the changed file gave a netlist equal byte
       for byte to release 1.3's (SHA-256 ``87e32c04...``), and the
       release run compares the three revisions' DEFs with release 1.3's
       by SHA-256.
     - SHA-256 of the three revisions' DEFs after ``make signoff``, as in
       release 1.3
   * - P6
     - With the synthesis without the reset exceptions, the cells (buffers
       aside) take 605,998 um2 and the macros 1,352,287 um2 of the
       3,075,882 um2 core, 63.67 % at the floorplan, so the floorplan
       check (65 % within 0.5) fails in CI. Set to the new figure, the
       check no longer holds the figure that the outline was sized from,
       and sections 10 and 10.1 and the README, which give the derivative
       the same synthesized netlist as the base, no longer hold.
     - Moderate
     - Section 10.1 keeps 65 % of the release 1.3 netlist (644,482 um2) as
       the figure the outline was sized from and adds the derivative's own
       netlist and its utilization. The check holds the frozen core and
       the die-area goal as now, and the utilization to the figure of the
       derivative's own netlist. Sections 10 and 10.1 and the README state
       that the netlist is the derivative's own synthesis of the same RTL.
     - ``make check-floorplan LAYOUT=compact`` in CI
   * - P7
     - The 2 tracks of run c14 were reached on release 1.3's netlist over
       runs c1 to c15, where single changes moved the result between 2 and
       63 tracks (c6b 17, c8b 27, c10a 63) with no seed varied. The
       derivative's own netlist, 6,240 cells fewer and with about 441 gates
       and buffers more beside their registers, is placed afresh, and the
       plan has no step for a global route that ends above 2 tracks.
     - Moderate
     - The first layout stops at global route. Above 2 tracks, the
       settings that c7c and c14 moved (placement density 0.66 to 0.70,
       the routability target) are tried again before detailed routing,
       and the cuts of section 10.3 are read from the new placement.
     - Global route of the derivative's flow, ``signoff/pending``
   * - P8
     - Section 11.3's 7.5 mW and its gate and tree figures do not follow
       release 1.3's activity. The enables are open one cycle in three in
       ``u_window`` (``a_valid_q`` to ``d_valid_q``, probability 0.333),
       one in nine for the pile-up engine's 159 context bits, one in six
       for the input queue's 110 bits and one in 33 for the 726 result
       entries, and the banks' registers are clocked in 28.5 % of cycles
       already. By these duties the gated bits save 9.4 mW of clock edges
       at full load (``u_output`` 3.78, ``u_window`` 2.35, ``u_pileup``
       1.16, ``u_input`` 0.97, ``u_cal`` 0.90, ``u_regs`` 0.19, ``u_axi``
       0.09). Of the gates, 116 (576 coefficient and 160 counter bits) sit behind
       the gates of ``u_regs``, which are closed at full load and idle, so
       they save and cost nothing there, and 1.59 pF of the tree's 7.0 pF
       lies behind them. The 324 gates clocked at full load draw about
       0.64 mW and their output nets about 0.30 mW. The data pin of a
       gated register sees every change of its next value, at about
       20 fJ a change in the power table.
     - Minor
     - Section 11.3 gives the estimate by unit from these duties. The
       coefficient and counter registers are left out of register-level
       gating, which saves 116 gates (3,578 um2) and their buffers.
     - ``make idle-power LAYOUT=compact``, ``scripts/power_breakdown.py``
       against rel5
   * - P9
     - A release run holds pcp-compact's figures within 2 % of
       ``runs/signoff.csv``. Power 47.45 mW, 48,215 synthesized cells,
       2,982 endpoints under exceptions, 25,106 timed endpoints and
       803,863 um2 of cells are recorded there, and setup slack +0.336 ns
       within 0.167 ns. The change moves power by about 10 % and the cells
       by about 13 %, and the reset ports' exceptions then reach the gates'
       enable pins, so the release run fails on the record.
     - Minor
     - The derivative's rows are written again from its whole sign-off
       run, with what the exceptions now cover in the run record, and the
       other three revisions' rows stay.
     - Record check of the derivative's release run
   * - P10
     - Lever 2 takes it that inverters can be allowed in the tree. The
       derivative's clock-tree log notes that the tree keeps to the buffer
       family because sign-off wants the paths from a clock to its
       registers alike, unless the cells are named, and the base's log has
       no such note. The 1.255 mW comes mostly from the drive mix
       (225 ``buf_8`` and 40 ``buf_16`` against 56 and 26, 4.42 mW against
       1.72 mW in total), which polarity alone does not change.
     - Minor
     - Lever 2 names the cells given to the tree builder, splits its
       estimate into drive and polarity, and is judged by sign-off's clock
       checks and the insertion-delay script.
     - Sign-off clock checks, ``make insertion-delay LAYOUT=compact``
   * - P11
     - The correlation of run r17 (within 5 ps) is that of the base's
       routed database with sign-off, while the 0.1 ns margins act at
       placement and after the tree, on estimates before routing. After
       lever 1 the 1,846 endpoints of P3 lose about 0.34 ns, so the repair
       up-sizes more cells, and the 0.1 to 0.3 mW of lever 3 may not be
       there.
     - Minor
     - Lever 3 is judged only on lever 1's layout, from the derivative's
       own correlation and its repair cells by drive.
     - Run record of lever 1's layout, sign-off setup
   * - P12
     - The 43.0 fJ a cycle of a held register is the power table's figure.
       Over release 1.3's 4,776 ``sg13g2_sdfrbpq_1`` the table charges
       19.1 fJ a clock transition, and a register with a stopped clock
       draws 0.09 uW, so in the check a gate saves the 38 to 43 fJ that
       the plan takes. The kit's clock-pin energy with data equal to the
       output is 21.8 fJ a cycle, and the clock pin carries power tables
       without a condition beside the conditioned ones, which the table
       adds. The physical saving, for which the idle limit stands, may be
       about half of what the check shows.
     - Minor
     - Section 11 states that its figures are the power table's, as the
       check judges them.
     - None needed

The review also worked these cases and found them sound. At idle the gated
registers of ``u_input`` (1.21 mW), ``u_cal`` (0.84 mW), ``u_regs``
(0.19 mW), ``u_axi`` (0.09 mW) and ``u_slot`` (0.02 mW) stop, 2.34 mW
against 0.11 mW for the 66 closed gates on the clock roots, so idle falls to
about 2.9 mW, under 5.19 mW and near 8 % of a full load of about 36 mW. The
idle limit of 15 % tightens as full load falls (5.1 mW at 34 mW), and only
lever 1 lowers idle. The size of lever 1 meets the target with the costs of
P8 counted. The inferred gates come with their test enable tied low, and the
swap after the floorplan ties every gate's test enable to ``scan_en``, as it
did for release 1.3's one inferred gate. The chains follow the clock through
gates, stay eight and do not cross domains, and the scan shift simulation
covers shift through gated registers. The equivalence proofs take clock
gates as enables with ``scan_en`` held at 0 and read the hints of the
derivative's own synthesis. Timing the reset ports as inputs in synthesis
changes no function, which the proofs cover, and the layout and sign-off
keep the exceptions of the 120 MHz constraints, apart from P4, P5 and P9. The
capture registers at the channel ends (``cal_data_q``, ``air_data_q``) and
the line buffers' capture registers have no enable and keep one gate level.
The die, pins, port wires and static IR drop are unchanged or lower.

6 Cal1k derivative
==================

The plan of the cal1k derivative (specification, section 12) was reviewed
before its RTL landed, against the requirements, the base's data path, clock
gating, floorplan and budgets (sections 4, 5, 7, 8.2 to 8.4 and 10), the new
store's RTL beside the base's, the slot grid, input unit, window and register
bank, the derivative's floorplan and pin scripts, and the kit's LEF and
Liberty files of the 1024x64 macro and the scan flip-flop. The layout trials
cal1k-2 to cal1k-9 were read from their logs, reports and global-route DEFs,
and the read capture also from the slow corner's sign-off timing of the whole
run cal1k-full1 on the layout of cal1k-9. The one run made for the review was
the testbench on the derivative's RTL (design and bench checks, 15 of 15
items passed, ``bench_view_cycles`` 6,144). No layout, synthesis, power or
formal run was made for it, and of cal1k-full1's power check only the
macros' figures were read. Cases C1 to C12 came from the review, and the
findings are listed below with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Section 12.7 keeps +0.27 ns on the read capture with the macro and its
       capture registers clocked together, taking about 0.15 ns of setup.
       The capture register (``sg13g2_sdfrbpq_1`` or ``_2``) needs 0.33 to
       0.35 ns at the slow corner at the slews seen, and the read takes
       7.67 ns with the late derate, so the margin at equal clocks is about
       +0.08 ns before the buffer of C2 and -0.08 ns with it. At placement,
       where clocks are ideal, every trial from cal1k-2 to cal1k-9 ends the
       repair with 251 to 255 failing endpoints, the worst a capture register
       at -0.136 to -0.259 ns (``u_cal.g_bank[3].data_q[60]`` in cal1k-6).
       Sign-off reads +0.528 ns in cal1k-full1 (bank 2, ``A_DOUT[28]``) only
       because the tree builder put one buffer between the bank gate and the
       macro's ``A_CLK`` and five before the capture register, which is
       clocked 0.51 ns later. No setting asks for that skew, so the next tree
       need not repeat it.
     - Serious
     - Section 12.7 gives the corrected arithmetic and plans the skew as the
       tree builds it: the macro's ``A_CLK`` one buffer behind the bank gate,
       the gate's other 82 sinks three to five levels behind it under the
       fan-out limit. After the tree, ``flow/read_capture_skew.tcl`` times
       each bank's read capture at the slow corner and adds a buffer level
       on the capture registers' leaf nets while it keeps less than 0.3 ns
       (up to four, else the flow stops). From run cal1k-10 on it found 0.59
       to 0.78 ns and added none. The placement stage keeps ideal clocks, so
       its repair still counts the capture endpoints as failing; with C2's
       fix it can only size their registers. A fixed delay of 0.4 ns was
       not built.
     - Sign-off setup on the 256 capture endpoints at the slow corner with
       5 % OCV and hold at every corner; the tree stage's log (FLW-0963);
       ``make insertion-delay LAYOUT=cal1k``
   * - C2
     - Each of the 256 ``A_DOUT`` nets of the bank macros drives one
       ``sg13g2_buf_1``, which alone drives the capture register
       (``rebuffer5832`` on bank 0's ``A_DOUT[0]`` in cal1k-5), 0.15 to
       0.19 ns at the slow corner. The placement repair inserts them for the
       kit's capacitance limit on ``A_DOUT`` (6.4e-14 pF), which no load
       meets, and its log says the limit is still not met at 424 drivers.
       The released layouts carry the same buffers on all 512 CAL and AIR
       outputs, where 0.87 ns of read margin hid them. Here the buffer turns
       the margin at equal clocks negative (C1), and the read data no longer
       reach a register with no logic in between.
     - Serious
     - The derivative's flow marks the 256 ``A_DOUT`` nets don't-touch at
       the floorplan (``flow/macros_cal1k.tcl``), so that each pin stays
       wired to its capture register. Sign-off's capacitance report gives
       the ``A_DOUT`` limit as 64 fF, which the pins meet (5.6 fF at most in
       cal1k-full1), so no limit is broken by the unbuffered nets.
     - ``make read-capture LAYOUT=cal1k`` on the routed netlist (each
       ``A_DOUT`` pin drives the D input of its capture register alone),
       seen to fail on copies with two bits swapped and with an extra load;
       a release step; sign-off setup on those endpoints
   * - C3
     - Section 12.5 holds the ports to the base's final DEF through
       sign-off's frozen check, as for the compact derivative. That DEF
       places the base's eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros,
       whose LEF the derivative's configuration does not read, so the check
       cannot load its start. In cal1k-full1 it ended in error (unknown
       library cell for ``u_cal.g_bank[0].u_air_mem.u_macro``), and since a
       check that cannot run fails, the derivative cannot pass with
       ``--release`` as planned.
     - Serious
     - The derivative's sign-off configuration names the 512x64 macro as
       well, with the reason, so that the frozen check reads the base's
       final DEF as it stands; sign-off's macro check notes that the
       derivative places none. A reduced copy of the base's DEF was not
       made, and sign-off's own check is not tested by the project.
     - The frozen check of the derivative's whole sign-off run (2 of 2
       items in a run with only it and the macro check); the floorplan
       check's comparison with the base's placed DEF
   * - C4
     - Section 12.8 scales the compact derivative's power-check figure for
       the eight 512x64 macros (0.44 mW) by the read energies (91.8 against
       68.9 pJ) and estimates 2.7 mW for all macros. At full load the store
       makes three reads a slot, 120 million a second at 120 MHz, which is
       8.27 mW at 68.9 pJ and 11.02 mW at 91.8 pJ, 2.75 mW more, and the line
       buffers' write and two reads a slot are 5.14 mW. The power check gives
       the calibration macros 5 % and the line buffers 41 % of these figures,
       so its macro figure does not follow the read energy. In cal1k-full1
       it gives the four 1024x64 macros 0.816 mW (0.204 mW each), 1.85 times
       the 0.44 mW where the read energy gives 1.33 times, and 2.90 mW with
       the line buffers against the estimate of 2.7 mW. Section 10.5 uses
       13.4 mW for the compact derivative's eleven macros.
     - Moderate
     - Section 12.8 gives the calibration macros' read energy (11.02 mW
       against 8.27 mW) beside the check's figure. The README's comparison
       names the source of each macro figure. The check's rise (2.913
       against 2.527 mW, +87 % a bank) is traced in
       ``runs/cal1k_layout.rst`` from the activity on the macro pins: the
       check's figure follows the clock rate times the read energy times
       the probabilities of ``A_MEN`` and ``A_REN`` together, which one
       macro holding the enable for all three reads of a bank raises more
       than the read energy.
     - cal1k-full4's power check by instance, read beside the activity of
       ``A_CLK``, ``A_MEN`` and ``A_REN`` in the full-load window
   * - C5
     - Section 12.5 and the layout settings keep the line-integral pins off
       the stack's side since run cal1k-3, whose gap beside the stack
       overflowed by 37 tracks. With the stack now about 80 um from the east
       core edge and the pin script's reach at 50 um, the script no longer takes
       the stack as standing against the edge, and in cal1k-9 28 of the 67
       line-integral pins stand beside it (from ``li_data[59]`` at y
       554.4 um), with a congested gcell in the gap at (1980.0, 676.8) um.
       Section 12.5 still places the stack against the edge.
     - Moderate
     - The pin script's reach is 100 um from run cal1k-10 on, beyond the
       stack's 82 um, so no line-integral pin stands beside the stack. The
       floorplan check fails an east-edge pin within the stack's span.
     - ``make check-floorplan LAYOUT=cal1k``; global route of cal1k-10 to
       cal1k-13
   * - C6
     - Global routing ends over capacity in every trial read, 1 track in
       cal1k-5, cal1k-7 and cal1k-9 and 3 in cal1k-8 after the repairs (3 to
       5 at the first route). The final congestion report places it at a
       west corner of the stack, below line 2 in cal1k-5 (from (1195.2, 540.0) to
       (1202.4, 547.2) um) and above line 0 in cal1k-9 (from (1188.0, 828.0)
       to (1202.4, 835.2) um), on the line buffers' capture nets
       (``u_window.capture_q``) that leave line 2's pin edge and turn round
       the stack. Line 2's lower edge and line 0's upper edge lie 0.90 and
       0.74 um past gcell edges, so those gcells keep a sliver of their
       tracks, and in cal1k-5 the stack's west edge (x 1197.6 um) also cut
       its gcell column 2.4 um in. The plan aligns only the window channel's
       lower edge. The first route of cal1k-7 to cal1k-9 is tightest in the
       north opening at the height of the north banks' strips (x 1094 to
       1166 um), where in cal1k-9 bank 1's address and capture nets meet the
       register bank's write data.
     - Moderate
     - The stack's west face stands on a gcell edge (cal1k-7), and its row
       is chosen so that its outer edges and the channel's lie at most
       1.18 um from gcell edges (cal1k-10); 1 track remained at its upper
       west corner. A cap of 30 % on the squares at the stack's two west
       corners (cal1k-12) ended global routing with no overflow. The figure
       of every trial is in ``runs/cal1k_layout.rst``.
     - Global-route logs of cal1k-12 and cal1k-13 (final congestion report
       with no overflow); ``runs/cal1k_layout.rst``
   * - C7
     - The window requests the gains read in the first cycle after its step
       that is not the dead-time phase, so in phase 0 or 2. In the base
       either keeps clear of the dead-time read, but here the air read
       follows one cycle later, and a request in phase 0 puts it in phase 1
       with the dead-time read. Only the pile-up engine's fixed output at
       S + 18 keeps the request in phase 2. An engine two cycles longer
       (step at S + 20, request at S + 21) meets the dead-time read of slot
       S + 21 at S + 22 in the same bank. Section 12.2 does not state this
       dependence.
     - Minor
     - Section 12.2 states that the phases rest on the engine's output in
       phase 0. No RTL change, since the engine's depth is fixed.
     - ``air_phase_free`` and ``bank_one_access`` in every testbench run,
       with every slot filled in ``+test=workload``
   * - C8
     - Section 12.3 names ``host_alone`` as the cover of a dead-time read in
       a slot that holds no credit. In the RTL ``BUSY`` covers that read
       itself, since the input unit's busy flag includes the request
       register and the queue until ``dt_valid``. In the testbench runs no
       accepted host access comes near a pipeline read, because calibration
       accesses while ``BUSY`` is 1 end in SLVERR before the store and
       accepted ones follow a STATUS poll, so ``host_alone`` is never
       exercised near its edge. The nearest legal host request comes more
       than ten cycles after the last air read.
     - Minor
     - Section 12.3 names the busy flag as the cover. The rule (no
       dead-time, gains or air request in the cycle of a host request or
       the three after it) is checked on ``pcp_top`` with the derivative's
       sources. A bounded proof (``make host-rule-proof``, macro read data
       free, clock gates taken as enables) finds no counterexample for any
       input up to 120 cycles from the reset, and a run by hand reached
       187 cycles in 60 minutes. A host access after a view lies beyond
       that, because every view ends with a drain of 65 slots (195
       cycles), and an unbounded proof by induction failed on unreachable
       credit counts. A directed test therefore brings accepted
       host accesses to the edge after a short and a full view: the first
       access that ``BUSY`` and ``RUN`` allow, whose host request comes two
       cycles after the flag falls, with ``RUN`` set at once after it and a
       beat waiting. It saw the closest read 18 cycles after a host request
       and the closest host request 13 cycles after a read.
     - ``make host-rule-test`` on the derivative's RTL, seen to fail with
       the busy flag cut and with only the input unit's part cut
       (``make host-rule-test-fault``); ``make host-rule-proof`` to depth
       120, seen to fail with either cut (``make host-rule-proof-fault``, a
       read one cycle after a host request at cycle 15); ``host_alone`` in
       every run
   * - C9
     - Section 12.7 plans the hold repair into the macro inputs at the fast
       corner. The kit's hold requirement is larger at the slow corner,
       1.05 to 1.22 ns on ``A_DIN`` and ``A_BM`` and 0.85 to 1.38 ns on
       ``A_ADDR`` against 0.34 to 0.64 ns at fast, so the delay cells are
       sized there, as section 8.3 says for the base. The trials' reports
       show only the fast corner's hold (+0.10 ns into bank 3's macro in
       cal1k-5).
     - Minor
     - Section 12.7 names the slow corner. The later clock of the launch
       registers in C1 lowers the delay cells needed.
     - Sign-off hold at slow, typical and fast on the 564 timed inputs of the
       bank macros
   * - C10
     - Section 12.5 sizes the strip for the escapes of 203 signal pins. The
       macro has 350 signal pins on its pin edge, 207 in use and 143 BIST
       inputs, each held by a tie cell in the strip. In cal1k-9 the strips
       hold 520 to 567 cells, 22 to 24 % of their area.
     - Minor
     - Section 12.5 gives 350 pins. The strip keeps its 60 um and its cap.
     - None needed
   * - C11
     - Section 12.8 takes the standard cells' power from 178 fewer registers
       in the store. The derivative's synthesized netlist has 4,819
       flip-flops against the compact derivative's 5,064, and the store 673
       against 918, so 245 fewer.
     - Minor
     - Section 12.8 gives 245.
     - None needed
   * - C12
     - Section 12.4 gives a die of 2,935,855 um2, 24,145 um2 under the goal.
       The outline it states (2,082.24 x 1,409.94 um) is 2,935,833 um2,
       24,167 um2 under. The outline follows the netlist, and it stays under
       the goal only up to 3.2 % more standard-cell area (19,190 um2), beyond
       which the core widens to 2,052.96 x 1,372.14 um and the die to
       2,967,224 um2. The plan does not state this headroom.
     - Minor
     - Section 12.4 gives the area and the headroom. The floorplan check
       holds the die to the goal as planned.
     - ``make check-floorplan LAYOUT=cal1k``; the ``die_area_um2`` goal in
       sign-off

The review also worked these cases and found them sound. The three reads of
a slot open a bank's macro in three different phases (``A_MEN`` of the
dead-time read in phase 2, of the gains read in phase 0 and of the air read
in phase 1, each one cycle after its request phase 1, 2 or 0) for the first and last pixels of a view,
the drain of a full view in the slots of the next view's row 0, the phantom
steps of a short view (a dead-time read of pixel 0 in bank 0), back-to-back
views, the bank change at pixel 512 (dead time in bank 1 while the gains and
air reads are in bank 0) and the first slot after ``rst_n`` alone. The grid,
``air_req_q`` and the launch registers clear together, and a launch register
set at the edge before the reset still makes one whole access. The shared
capture register holds each word for one cycle, and each reader takes it in
that cycle, the air word going to the lanes at S + 24 and to its holding
register at S + 25, before the next read's word arrives. At the edge of
``RUN`` no host access can meet a pipeline read, because ``RUN`` changes only
by a CTRL write through the same request sequence, no beat can start with
``RUN`` and ``BUSY`` at 0, and a held beat waits for ``RUN``. ``FLUSH``,
``rst_n`` alone and ``s_axi_aresetn`` alone in mid-access behave as in the
base, and ``+test=run_clear``, ``+test=cal_readback``, ``+test=core_reset``
and ``+test=axi_reset`` passed on the derivative's RTL. Hold at the fast
corner is met into the macros (the kit's requirement is that of the 512x64
macro, +0.10 ns after repair in cal1k-5) and at the capture registers (the
macro's fastest read is 2.54 ns with the early derate). The outline
arithmetic holds apart from C12: 1.806309 mm2 at 65 % and 1.5:1 give 4,254
sites and 361 rows, 64.83 %, a band of 691.66 um and openings of 472.96 um.
The mouths of the passages at the east banks' inner edge carry 289 nets over
720 derated tracks below the stack and 386 over 846 above it (nets with cells
on both sides of the cut, cal1k-9). The routed wire of cal1k-2 and cal1k-9
(2.98 m each) is under the estimate of 3.2 m, the largest register clock
latency at sign-off is 1.87 ns (cal1k-full1, slow corner), and static IR drop
with 2.75 mW more in the macros stays near 1.2 mV.

7 Bad-pixel revision
====================

The plan of the bad-pixel revision (specification, section 13, and the
interface, sections 4.2, 4.5, 5.3, 5.4 and 7.1) was reviewed before the first
ECO script, against the revision's RTL beside the base's, the window's lane
issue and the output unit's and register bank's saturation counting, the
revision's synthesized netlist, the post-route stage (``flow/post_route.tcl``
and ``eco/eco.mk``) and ``signoff/pcp_eco120b.toml``. The room for the change
was read from round 1's routed database of the 120 MHz revision by database
queries: the cells and nets that build ``u_cal.ga_gain_o[0]``, the four banks'
bit-10 nets to the host read multiplexer, the fan-out of the clock leaves,
scan-enable and tie nets at each twin, the free rows near them and the scan
chains of the routed netlist. Timing was read from that layout's sign-off
reports in release run rel7 (``signoff-eco120``: setup +0.352 ns at the slow
corner, hold +0.054 ns at the fast one, both with 5 % OCV), per endpoint and
per clock sink. No ECO edit, routing, extraction, timing run with the new
cells, simulation, proof or sign-off run was made for the review, so every
slack given for a new path is an estimate from its twin path in round 1. The
findings are listed below with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The flag's store logic takes its selects and its hold input as the
       gains register's bit 16 does (section 13.2). In round 1 the bank-0
       select of bit 16, ``net17194`` (``rebuffer17619``, buf_1 at
       (1753.9, 1115.1) um), already drives 8 pins, and the hold net
       ``net12122`` (``rebuffer12122``, buf_1 at (1747.2, 945.0) um) drives 8,
       among them ``_065297_/A1`` and ``_058152_/B1`` of ``ga_gain_o[0]``. The
       new a22oi_1 makes ``net17194`` drive 9 pins and the new a21oi_1 and
       a21o_1 make ``net12122`` drive 10, against the kit's fan-out limit of
       8, which sign-off's electrical check holds (round 1's worst pin is at
       8 of 8). The nets above them (``net7170``, ``net12119``, ``net12120``,
       ``net17445``) are full too. The post-route stage only repairs timing,
       so nothing before sign-off would catch it.
     - Serious
     - The hold input is taken from a net of the same polarity with room,
       ``net12131`` (6 loads, ``rebuffer12131`` at (1755, 958) um) or
       ``net12121`` (4 loads), both behind the inverter ``rebuffer17952`` and
       so high for hold. The selects of banks 1, 2 and 3 come from
       ``net9491`` (7 loads), ``net13678`` (6) and ``net16295`` (7) as
       planned. For bank 0 a buf_1 is added on ``net17194``, which hands one
       existing load over to it, and that cut and join goes into the change
       list. The stage counts the pins of every net it touches and stops
       above 8 before routing.
     - Sign-off's fan-out check at every corner; the stage's own pin count,
       seen to fail once on the plan's connections; sign-off's ``equiv``
       (polarity of the taps)
   * - F2
     - Lane 1's gated clock has one free sink near the twins. Its leaves at
       the twins are full: ``count_gain[0]`` on ``clknet_leaf_18__000723_``
       (8 sinks), ``scaled_air[0]`` on ``leaf_29`` (8) and ``log_zero`` on
       ``leaf_35`` (8). ``sum_gain[0]`` is on ``leaf_17`` (7 sinks, inverter at
       (1746, 762) um), the only one of the gate's 39 leaves with room within
       490 um of the twins. Once ``sum_bad`` takes it, the rule of section 13.3
       sends ``count_bad``, ``scaled_bad`` and ``log_bad`` of lane 1 to
       ``leaf_12`` (inverter at (1494, 992) um, 526 to 752 um away) or
       ``leaf_7`` (869 to 1,096 um). Such a branch adds wire delay and slew
       that no existing sink sees, skews the new stages against each other
       and their twins (the twins' leaves arrive at 0.789 to 0.797 ns at the
       fast corner), and is not the arrival "of a leaf that sign-off already
       times" that the plan counts on. Lane 0 has room (``leaf_15`` and
       ``leaf_16`` 6 sinks, ``leaf_28``, ``leaf_31`` and ``leaf_38`` 7).
     - Serious
     - One leaf inverter of the siblings' kind (sg13g2_inv_4) is added on a
       lane-1 net of the level above with a free pin (``clknet_5_3__f__000723_``
       at (1852, 682) um, or ``_5_4_`` or ``_5_5_``, 7 loads each), near the
       twins, and lane 1's new flip-flops hang on it. Section 13.3 states the
       added tree cell, and the frozen check's ``except`` names it with its
       reason. The alternative is an RTL change in which lane 1 takes lane
       0's flag stages, since with ``LANES`` = 2 both lanes are issued in the
       same cycles: 5 flip-flops instead of 9, with an assertion that the
       two lanes' valid bits agree.
     - The project's insertion-delay script at every sink and corner; sign-off
       clock skew, slew and hold at the fast corner on the new stages; the
       frozen check
   * - F3
     - New long nets are routed with no antenna check. The banks 2 and 3
       a22oi_1 stands by bit 16's selects near (1752, 537) um and the a21oi_1
       by ``ga_bad_o`` near (1750, 975) um, so its output is a new net of
       about 450 um into one gate input, as round 1's ``_012841_`` (451 um)
       is. ``ga_bad_o`` reaches lane 1's ``sum_bad`` over about 200 um. The
       stage ends with the router's DRC check alone, and section 13.6 lists
       no antenna check of the new nets, so a violation shows only in the
       round's sign-off.
     - Moderate
     - The stage runs ``check_antennas`` after the detailed route and stops
       on a violation on a rerouted net, or repairs it with a diode that
       goes into the change list. The round's record gives the new nets'
       lengths by layer.
     - Sign-off's antenna check; the stage's antenna check; the kit's antenna
       deck on the round's GDS
   * - F4
     - The second proof of section 13.6 (flag registers cut out, compared
       with round 1's routed netlist) holds ``scan_en`` at 0, so it says
       nothing about the relinked chains, although the plan closes the chain
       links in the copy as if it did. Its failing case must
       also end in a difference, not in an undecided result: the cal1k
       derivative's RTL-to-placed proof has so far failed a planted fault
       only by giving no answer within its budget.
     - Moderate
     - Section 13.6 says that the second proof covers the function with
       ``scan_en`` = 0, and that the links rest on the scan shift of the
       routed netlist, which is seen to fail on a copy with one new link
       left open. The copy with one existing gate changed must give a
       counterexample that names the differing register, and an undecided
       result fails the check.
     - The round's step proof and its failing copy; the scan shift on the
       routed netlist and its failing copy
   * - F5
     - Tie nets of the twins are full. ``RESET_B`` of ``ga_gain_o[0]`` and of
       lane 0's ``count_gain[0]`` is on ``net1876`` (8 loads), of lane 0's
       ``sum_gain[0]`` on ``net1875`` (8), and lane 1's ``sum_gain[0]``,
       ``count_gain[0]`` and ``log_zero`` are on ``net2170``, ``net1989`` and
       ``net2056`` (8 each). The nearest tie nets with room for
       ``ga_bad_o`` and the four stage-1 and stage-2 flops are 74 to 117 um
       away (``net3108`` with 4 loads, ``net2159`` with 1).
     - Minor
     - One sg13g2_tiehi is added beside each group of new flip-flops (the
       store's output register with lane 0's first stages, lane 0's last
       stages, lane 1), in the change list. ``net1742`` and ``net1858``
       (3 loads each, 11 and 17 um away) may serve the ``scaled_bad``
       registers.
     - Sign-off's fan-out check; LVS; the DEF comparison
   * - F6
     - Seven of the nine twins sit on scan-enable nets that drive 8 pins
       (``net11854``, ``net17291``, ``net11828``, ``net13849``, ``net17353``,
       ``net15945``). Nets with room lie 33 to 72 um away (``net17292``,
       ``net11481`` and ``net13882`` with 6 loads by the store's output
       register, ``net10855``, ``net14116`` and ``net17365`` in lane 1), so the
       rule works, but "fewer than eight pins" counts the driver and so
       differs from the kit's limit of 8 loads.
     - Minor
     - Section 13.3 states the rule in loads (at most 7 before the change).
     - Sign-off's fan-out check; the scan shift
   * - F7
     - The nine new flip-flops go into chains 5 and 6 (the twins
       ``ga_gain_o[0]``, ``sum_gain[0]`` and ``count_gain[0]`` of both lanes
       at positions 314 to 582 of chain 5, ``scaled_air[0]`` and
       ``log_zero`` of both lanes in chain 6), so the ``clk`` chains become
       709 to 714 flops long. Specification section 6 asks for balanced
       chains, and the floorplan check holds the chains of one clock within
       2 flops. The ECO's checks do not run that check, so the spread of 5
       would pass unnoticed.
     - Minor
     - Five of the new flip-flops enter chains 1, 2 and 3 (709 flops each)
       ahead of a flop of the same clock near the twin, so that the ``clk``
       chains end at 710 or 711. Where no such flop lies near, section 13.3
       states the spread and its cost of 5 shift cycles a pattern.
     - The scan shift on the routed netlist (chain lengths); the chain
       balance of the floorplan check on the ECO's DEF
   * - F8
     - A new gate is placed "at the centre of the pins that it joins". The
       23 pins of the nets that the banks 0 and 1 a22oi_1 joins (bank 0's
       bit-10 net from ``rebuffer7343``, bank 1's bit-10 net, the two selects
       and its load by ``ga_bad_o``) centre at about (1706, 1153) um, inside
       bank 1's AIR macro (1636 to 2420 by 1143 to 1334 um). Those of the
       banks 2 and 3 gate centre at about (1697, 510) um, 5 um above bank 3's
       AIR macro. The legalizer then picks a site at a distance that nobody
       chose.
     - Minor
     - Each gate is placed at the centre of the pins that it connects to
       itself, with the bit-10 taps at the host multiplexer's inputs
       (``_051501_`` (1625, 1128), ``_044558_`` (1753, 1128), ``_052744_``
       (1610, 455) and ``_044559_`` (1768, 524) um), and the stage reports
       each new cell's displacement after legalization.
     - The change list with displacements; ``make eco-cell-map``
   * - F9
     - Section 13.3 says that the stage removes the fillers under the new
       cells. ``flow/post_route.tcl`` removes all 127,604 fillers and fills
       the core again.
     - Minor
     - Section 13.3 says so. Fillers stay outside the budget (closing
       paragraph).
     - The DEF comparison, which lets fillers change only in free runs
   * - F10
     - Section 13.6 does not list the kit's extra DRC rules, which the
       revision must pass with no marker. ``signoff/pcp_eco120b.toml`` leaves
       them out (``extra_rules = false``), as every whole run does.
     - Minor
     - Section 13.6 lists a run of ``signoff/pcp_drc.toml`` on the
       revision's final layout, and the release runs it.
     - That run, ``--only drc``, with no marker

F1 and F2 must be fixed in the plan before the first ECO script is written.
F3, F5, F6 and F8 are settled in that script and the stage, and F4, F7, F9
and F10 in sections 13.3 and 13.6 before the round runs.

The review also worked these cases and found them sound. The flag register
loads in exactly the cycle and with exactly the bank select of ``ga_gain_o``
(``ga_stage_q[2]`` and ``ga_bank_q[2]``), and round 1 builds bit 16 as
``a21o(hold, Q, a21oi(a22oi(banks 2, 3), a22oi(banks 0, 1), hold))`` with
active-high selects (``_053123_`` and ``_055907_``), which the planned cells
copy. The load at the end of S + 23 holds the flag through both lane groups
(S + 24 and S + 25) until the next slot's load at the end of S + 26, the same
for the first and last pixel of a view, for drain centres and for each bank,
and every lane stage captures the flag on the edge of its gated clock that
captures the gains. A reset in flight clears the lanes' valid bits and
``gains_seen_q``, so no lane issues before a new gains read, and the flag's
unknown state after power-up reaches no control output, because
``lsat_count`` counts ``out_lsat`` only with the lane's valid bit.
``LSAT_COUNT``, ``STATUS.LSAT`` and ``irq`` take only that count, so a
flagged pixel raises none of them. The four bit-10 taps are reachable near
the host read multiplexer: bank 0 over 753 um to ``rebuffer7343`` (buf_2) and
1,049 um on, bank 1 over 836 um, bank 2 over 480 um to ``rebuffer7784``
(buf_2) and 1,200 um on, and bank 3 over 729 um. Each ends 10 to 230 um from
bit 16's select gates, whose own buffered nets from banks 2 and 0 run 1,080
and 1,392 um. ``ga_gain_o[0]`` has +2.45 ns of setup at the slow corner
through that select, ``out_lsat`` +1.56 and +1.71 ns before its new gate and
``log_zero`` +5.67 and +6.06 ns. The twin stage paths (``sum_gain[0]`` to
``count_gain[0]``, ``count_air[0]`` to ``scaled_air[0]``, ``scaled_air[0]``
to ``log_air[0]``) have +0.176 to +0.185 ns of hold at the fast corner, and
lane 0's leaves arrive within 17 ps of each other, so the new stages on them
keep about that. ``ga_bad_o`` can take ``clknet_leaf_91_clk`` (5 sinks, 26 um
from its twin's full ``leaf_93``), which launches 10 ps later than
``leaf_93`` and 30 ps after lane 0's capture leaves at the fast corner. Round
1's worst setup path (``u_window.centre_e_q[54]`` to
``g_lane[1].u_lane.edge_sum[19]``) and worst hold path
(``u_regs.ack_rdata_o[27]`` to ``u_axi.s_axi_rdata[27]``) lie on no new
path, no port or port net changes, and the largest clock arrival stays near
1.92 ns against 3.0 ns. Every twin has a free run of at least 16.8 um within
4 to 13 um (24.0 um at (1734.7, 982.8) um beside ``ga_gain_o[0]``). The
twins' scan inputs are plain register outputs with no inverter, buffer or
delay cell, none of them heads or ends a chain, the chain lengths of section
13.3 match the routed netlist, and a new link such as lane 0's
``count_gain[0]`` to ``ga_bad_o`` copies a link with +0.178 ns of hold. The
revision's synthesized netlist holds round 1's 5,064 register names and the
9 planned ones. Fillers do not count in the 1 % budget: round 1's 56,863
placed cells are its 56,861 standard cells and 2 antenna cells, and its run
reports 77 cells added and none removed after the stage had removed and
replaced every filler. The frozen check's ``except`` list covers the fillers
and the new flip-flops, and the new gates are not start cells. The planned
17 cells with the fixes above come to about 23, 0.04 % of round 1's cells,
against the budget of 568.

8 Spare cells
=============

The spare-cell plan (specification, section 14) was reviewed before the
first script of the eco120s stage, against the bad-pixel revision's plan
(specification, section 13) and its review (section 7), the record of
eco120b's round 1, the flow's settings (``flow/config.mk``), the post-route
stage (``flow/post_route.tcl``), the project's scan-shift, floorplan and
insertion-delay scripts, ``signoff/pcp_eco120s.toml``, the sign-off
command's description of its checks, the kit's standard-cell LEF, its slow
and typical Liberty and the flow's wire parasitics (the kit's ``setRC.tcl``).
The eco120m RTL was read for one worked case. eco120b's database was not yet
built, so the room for the spares was read from the base's routed layout
(run ``pcp``, ``6_final.odb`` and ``6_final.def``), which differs from
eco120b by about 98 cells, by database queries: the masters and area of the
placed cells, every clock leaf net with its driver, its sinks and the net of
the level above, the buffers and inverters from each leaf to its clock gate
or port, the loads of the tie nets and the cells that abut a tie cell. The
groups' centres were computed again from the base's cell positions by a
weighted k-means of 28 centres (Manhattan distance, seed 1) and the plan's
rule for fringe groups. No spare was placed, routed, extracted, simulated,
proved or signed off for the review, and no check of the sign-off command was
run, so every delay below is an estimate from the Liberty tables and the
flow's wire capacitance. The findings are listed below with the run or check
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A used spare flip-flop is clocked from a leaf with a free sink or from
       the group's inv_4 on a net of the level above (section 14.3). In the
       base's tree 385 of the 757 leaf nets are driven by buffers (all 186
       of the window's gate, all 87 of the ungated ``clk`` tree and all 112
       of the four bank gates) and 372 by inverters (the output unit's, the
       pile-up engine's, both lanes', the register bank's two gates and
       ``clk_axi``). Above a buffer leaf the net has the leaves' own
       polarity, so an inv_4 on it clocks the spare on the falling edge. The
       nearest net of the other polarity is the input of the first inverter
       on the way up, 4 nets above the leaf in a bank tree, 5 in the
       window's and 10 in the ungated one, near the gate or the root. The eco120m change meets this at once, because ``STATUS.BAD`` and
       its event register run on the ungated clock, where the sticky bits
       sit on ``clknet_leaf_23_clk`` (buf_8, 8 sinks) and ``clknet_leaf_24_clk``
       (buf_4, 6 sinks) below ``clknet_12_2__f_clk``. A fringe group has no
       clock cell at all.
     - Serious
     - Each full group carries a buf_4 beside the inv_4 (3.84 um more row).
       Section 14.3 states the rule by the tree's kind: in a buffer tree the
       spare takes a leaf with a free sink or the group's buf_4 on a net of
       the level above, in an inverter tree a leaf or the group's inv_4, and
       the clock cell's input net keeps at most 8 loads. A fringe group's
       flip-flop takes a leaf with a free sink, or its buf_2 as a leaf in a
       buffer tree, which section 14.3 also states.
     - Sign-off's ``equiv`` on the metal-only round (each register's clock
       source and edge); the project's insertion-delay script at every sink;
       sign-off's clock and hold checks
   * - M2
     - The 78 spare flip-flops fail three of the project's own checks at
       eco120s, before any change uses them. The scan-shift script stops
       with "scan flops in no chain" before it simulates, and the floorplan
       check has the same rule. The insertion-delay script takes every
       register clock pin (``all_registers -clock_pins``) as a sink and fails
       on a sink with no clock arrival, which every tied clock pin is. The
       plan gives the spares no names by which a check could tell them
       apart.
     - Serious
     - Section 14 names the spares by a fixed prefix and group number. The
       three checks leave out exactly the unused spare flip-flops, known by
       that prefix and by clock, data, scan input and scan enable on tie
       nets, print their number (78), and still fail on any other flop
       outside a chain or without a clock. Each is seen to fail on a copy
       with one ordinary flop taken out of its chain. A spare that a change
       uses then counts as an ordinary flop.
     - ``make eco-scan-shift`` and ``make eco-insertion-delay`` on eco120s,
       with their failing copies; the floorplan check's scan rule
   * - M3
     - Section 14 sets out the eco120s stage and its checks, but not the
       metal-only round that the spares serve. The stage as run for eco120b
       removes every filler and fills the core again (146 fillers out and
       114 in, over 19 free runs), legalizes, may repair design and timing
       by sizing and buffering, and adds tie cells and leaf cells where nets
       are full (section 13.3). Each of these changes the base layers, so
       the eco120m round could not show 0 cells changed, and sign-off's
       frozen check with ``base_layers`` (the same cells in the same places,
       fill included) would fail.
     - Serious
     - A subsection states the metal-only round. It starts from eco120s's
       routed database, keeps every cell and filler, places, sizes and fills
       nothing, runs no design or timing repair, adds no tie, leaf or diode
       cell, and only cuts spare pins from tie nets and joins them to live
       nets, which the router then routes. A miss that the spares cannot
       mend stops the round. Its frozen check keeps ``base_layers``,
       ``placement``, ``ports``, ``pins`` and the clock tree (the used clock
       cells named) with 0 cells added, removed, resized or moved. Its GDS
       comparison allows differences on Metal1 to Metal5 and Via1 to Via4
       only, in every datatype, and holds every other layer (Activ, GatPoly,
       Cont, the implants, NWell, TopVia1, TopMetal1, TopVia2 and TopMetal2)
       and every cell structure equal. This is feasible, because the router
       works between Metal1 and Metal5 (the flow's routing layers) with Via1
       to Via4 and draws no Cont, the block carries no fill, and eco120b's
       layer table changed those layers only.
     - Sign-off's frozen check with ``base_layers`` on eco120m (0 changed);
       the GDS layer comparison and the DEF comparison, each seen to fail on
       a copy with one filler moved
   * - M4
     - Section 14.2 says that a multiplexer with one input on its tie serves
       as an and gate. That holds only with ``A0`` on the tie (Y = S and A1).
       With ``A1`` tied it gives S inverted and A0, and with ``S`` tied a
       buffer of ``A0``. A nand2 with one input on ``tielo`` is constant 1
       and becomes an inverter only when that input moves to ``tiehi``. The
       nor2 with one input on ``tielo`` is an inverter, as stated.
     - Minor
     - Section 14.2 names the pins: ``mux2_1`` keeps ``A0`` on ``tielo`` for
       an and gate, and a nand2 used as an inverter takes the group's
       ``tiehi``, which has 6 of its 8 loads free.
     - Sign-off's ``equiv`` and ``rtl`` on the metal-only round
   * - M5
     - The wire figure is right, since 0.173 fF/um is the flow's signal
       wire capacitance (1.73072E-04 pF/um in the kit's ``setRC.tcl``), between
       0.086 fF/um on Metal5 and 0.183 fF/um on Metal3. The gate figure of
       5.1 ps/fF lies between ``inv_1`` (3.7 to 4.3 ps/fF) and ``nand2_1``
       (4.3 to 6.8 ps/fF) at the slow corner, but ``nor2_1``, ``a21oi_1``,
       ``a22oi_1`` and ``xor2_1`` reach 9.1 ps/fF on their slow edge (input
       slew 0.174 ns, 39 to 108 fF). With those gates 100 um of wire costs
       about 157 ps, and the 500 um out and back to a fringe group 250 um
       away about 0.79 ns rather than 0.45 ns, before the load that the
       detour adds to the live driver. The recomputed full groups leave a
       cell 121 um from the nearest centre on average (median 118 um, 90 %
       within 192 um), somewhat more than the plan's 100 um. The plan also
       does not show the slack at ports and channels on which the fringe
       distance rests.
     - Minor
     - Section 14.4 gives the figure by cell and edge, states that a spare
       gate more than about 100 um from its loads drives them through the
       group's ``buf_2`` (about 2 ps/fF), and takes the slack of the paths
       that fringe groups serve from eco120b's sign-off reports.
     - Sign-off's slack checks at every corner on the metal-only round; the
       round's report of the worst paths through the used spares
   * - M6
     - Section 14 says nothing of antennas in a metal-only change. The tie
       nets of eco120s are short and driven by a tie output with diffusion
       (``ANTENNADIFFAREA`` 0.3927 on ``L_HI``), but a later change joins a
       spare's gate to a live net over up to about 500 um, and its repair
       cannot use a diode, since the kit's antenna cell is drawn in the base
       layers.
     - Minor
     - The metal-only round runs the router's antenna check after the
       detailed route, repairs only by a change of layer, and stops on any
       violation left.
     - Sign-off's antenna check; the round's own antenna check
   * - M7
     - Sign-off's ``equiv`` and ``rtl`` compare each register's clock, edge
       and reset, and its structure and constrained checks judge constant
       outputs and endpoints without a clock. The eco120s netlist holds 78
       registers that eco120b's synthesized netlist and RTL lack, each with
       a constant clock and no load, and 502 spare gates with open outputs.
       The plan does not say how these checks are to read them, and
       ``signoff/pcp_eco120s.toml`` names none of them.
     - Minor
     - Section 14.5 states the expected outcome and, where a check lists the
       spares, the configuration's entry by the spares' prefix with its
       reason, with no limit eased. The revision's first whole run settles
       it.
     - The revision's whole sign-off run
   * - M8
     - Section 14.5 lists no run of the kit's extra DRC rules, and
       ``signoff/pcp_eco120s.toml`` leaves them out (``extra_rules =
       false``), as row F10 found for eco120b. The groups bring abutments
       that the released layouts lack: in the base no ``tiehi`` abuts
       another ``tiehi`` and no tie cell abuts a ``mux2_1``, and the kit's
       decap cells were already left out of the fill for a Metal1 spacing
       fault.
     - Minor
     - Section 14.5 lists a run of ``signoff/pcp_drc.toml`` on eco120s's GDS
       and on each metal-only round's, with no marker.
     - That run, ``--only drc``
   * - M9
     - The groups give 28 x 22 + 22 x 9 = 814 cells, not 816. By the kit's
       LEF a full group takes 79.20 um of row (299.4 um2) and a fringe group
       32.64 um (123.4 um2), 11,097 um2 in all, which is 1.39 % of the
       base's 799,615 um2 of standard cells, against the plan's 10,400 um2
       and 1.3 %. Section 14.4 refers to a section 14.6 that does not exist.
     - Minor
     - The figures are corrected, and a section 14.6 gives the stage's counts
       and areas from its run.
     - The stage's run; the frozen check's ``cells_added``

M1, M2 and M3 must be fixed in the plan before the first script of the
eco120s stage, since they change the group's cells, the spares' names and
the steps of the metal-only round, and M4 to M9 are settled in sections 14.2
to 14.5 before the round runs.

The review also worked these cases and found them sound. A full group's
spares put 33 inputs on ``tielo`` (25 of the 14 gates and the data, scan
input, scan enable and clock of both flip-flops) against 5 x 8 = 40, and 2
reset pins on ``tiehi``. A fringe group puts 13 on its two ``tielo`` (16)
and 1 on ``tiehi``, so no tie net need carry more than 8 (for example 7, 7,
7, 6 and 6). The base's own ``tiehi`` nets carry up to 8 loads (450 of 835
full) and its ``tielo`` nets one each. ``dlygate4sd3_1`` and every other
cell of the mix lie outside the flow's don't-use list (``lgcp_1``,
``sighold``, ``slgcp_1``, ``dfrbp_2``), and the base already holds 65
``dlygate4sd3_1``, 21 ``mux2_1`` and 405 ``inv_4``. Each of the 136 nets of
the level above the leaves carries at most 7 loads (72 above buffer leaves,
64 above inverter leaves), so each can take one more clock cell, while 174
of the 757 leaves are full. By the typical Liberty the clock pin of
``sdfrbpq_1`` takes 2.94 fF and about 22 fJ of internal energy a cycle, so
the plan's 0.23 mW for 78 clocked spares holds. A spare flip-flop with its
clock tied low and its reset tied high keeps an unknown state in the
four-state reset check and a random one in gate simulation, but it loads
nothing, so no control output can become unknown. In the base, tie cells
abut one another (162 ``tielo`` pairs and 131 ``tiehi`` and ``tielo``
pairs), ``sdfrbpq_1`` (138), ``a22oi_1`` (20), ``inv_4`` (16), ``xor2_1``
and ``dlygate4sd3_1``, and the base's layout passed the main deck and the
kit's extra rules (run r18). The 814 cells are 1.43 % of eco120b's 56,884,
within the 2 % budget.
The centre rule computed again gave 21 fringe groups (the plan has about
22) and left every cell within 246 um of a group. Three of the 49 centres
fall over a macro (line buffer 1 at (1402, 718) um, bank 2's AIR macro at
(364, 317) um and, for a fringe group, bank 3's AIR macro at (2402, 322)
um), and the plan legalizes them into the nearest rows, where the grid holds
only the Metal1 followpins, since the Metal5 straps lie over the macros. A
spare enters a chain by cutting one scan-input net and joining two pins,
and its scan enable joins a scan-enable net with room, which row F6 found
within 33 to 72 um in the lanes. The eco120m change to ``STATUS.BAD`` needs
three flip-flops (lane 0's flag at its output on lane 0's inverter tree,
where the group's inv_4 works, and the event and sticky registers on the
ungated clock) and about four gates from the mix (the event as a ``mux2_1``
with ``A0`` tied, the next state as a nand2, an a21oi and an inverter),
besides a term into bit 12 of the host read multiplexer, which was not
traced. ``clknet_leaf_24_clk`` has 2 free sinks in the base, so the two
registers on the ungated clock can take it even before M1 is fixed.

9 STATUS.BAD revision
=====================

The plan of the eco120m metal-only change (specification, sections 14.6 and
15, and the interface, section 7.3) was reviewed before its round runs,
against the eco120m RTL beside eco120b's and the base's, the round's script
(``eco/eco120m/round1.tcl``) with the procedures it sources, the cut script of
the revision's own proof and ``signoff/pcp_eco120m.toml``. The change list
that the script makes was read from a query run of that script on eco120s's
routed database, which wrote no layout. eco120s's routed netlist was read in
full, and the logic cones of the nets that the change taps were evaluated
exhaustively over the registers that feed them (23 register bits for the
write to ``STATUS`` and the read qualifier). The positions of the used
spares, their groups and every cell on a joined net, the loads of each joined
net and the clock path of every flip-flop concerned were queried from the
database. Clock arrivals and slacks were read from the sign-off reports of
eco120b's release run at the slow and fast corners in functional and shift
mode, which hold for eco120s, since its change touched no live net. Delays of
new wires are estimates from the kit's slow Liberty and the flow's wire
parasitics (2.07 ohm/um and 0.173 fF/um). A timing query of eco120s's
database was tried and discarded, because its parasitics were not annotated.
The round was not run for the review, and no routing, extraction, timing run
with the new connections, simulation, proof or sign-off run was made. The
findings are listed below with the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M10
     - ``bad_event_q`` (``spare_05_sdff_1``) and ``status_bad_q``
       (``spare_05_sdff_0``) are clocked from ``clknet_leaf_10_clk``, which
       section 15.3 calls a buf_8 leaf with 2 sinks. It is no leaf. Its two
       loads are ``clkbuf_10_0_0_clk``, the buffer above the register bank's
       ungated leaves, and the clock input of the counter gate, and 269
       sinks hang below it. The script takes any net named as a leaf of
       ``clk`` with fewer than 8 loads within 100 um. In eco120b's sign-off
       the net arrives 0.46 ns ahead of the bank's leaves at the slow corner
       (1.275 against 1.739 ns) and 0.20 to 0.30 ns ahead at the fast one
       (0.544 against 0.748 ns at ``clknet_leaf_25_clk`` and 0.846 ns at the
       counter leaves). In shift mode at the fast corner ``status_bad_q``
       then launches into ``u_cal.host_stage_q[3]``'s scan input, whose
       present link from ``counter_q[0][10]`` has +0.183 ns of hold slack
       with a launch about 0.30 ns later, so the new link comes to about
       -0.1 ns. ``bad_event_q`` into ``counter_q[4][3]`` comes to about
       0 ns, against +0.199 ns for the same link from ``sticky_q[3]``. A
       metal-only round cannot repair either with cells of its own, and the
       two added pins also shift the arrival of the 269 sinks below.
     - Serious
     - The script takes as a leaf only a net whose loads are all register
       clock pins, and tries the twin's own leaf first. Both flip-flops take
       ``clknet_leaf_24_clk`` (``sticky_q[3]``'s leaf, buf_4 at (1087.2,
       1419.4) um, 6 sinks, 35 um and 52 um from the two spares), which then
       carries 8. ``bad_event_q`` into ``counter_q[4][3]`` is then the same
       kind of link as ``sticky_q[3]`` into ``counter_q[4][4]``. Section 15.3
       names the leaf and the frozen check's new sinks follow it.
     - Sign-off hold in shift and functional mode at the fast corner; the
       project's insertion-delay script at every sink; the frozen check's
       clock tree
   * - M11
     - Sections 14.3 and 15.3 put a used spare into its chain ahead of a
       flip-flop of the same clock, but the script chooses the flop of the
       shortest chain within 60 um and compares no clock. ``bad_event_q``
       lands ahead of ``counter_q[4][3]``, which is on the counter gate's
       tree, not on ``clk``'s ungated leaves. In shift mode the gate is open,
       so the link works, but its hold margin depends on the gate's delay,
       which the plan does not count.
     - Minor
     - Sections 14.3 and 15.3 say a flip-flop of the same root clock,
       gated or not, and the round reports the hold slack of each new scan
       link in shift mode at the fast corner. The script checks the root of
       the neighbour's leaf.
     - Sign-off hold in shift mode at the fast corner; the project's scan
       shift simulation
   * - M12
     - The read select ``spare_24_mux2_0`` at (1315.7, 1313.6) um takes the
       STATUS select ``_010388_`` straight from its driver ``_053454_``
       (nor2b_1 at (1014.0, 1400.5) um), whose 4 loads lie within 40 um of
       it. About 390 um of wire (about 67 fF) is added, about 0.6 ns behind
       a nor2b_1 on its slow edge. ``_010388_`` lies in the cones of
       ``ack_rdata_o[8]`` to ``ack_rdata_o[11]``, and ``ack_rdata_o[11]`` had
       the bank's worst setup slack in eco120b's sign-off, +0.764 ns at the
       slow corner from ``cmd_addr_q[12]``, which is in ``_010388_``'s cone.
       Whether that path passes through ``_010388_`` was not traced.
     - Minor
     - ``_010388_`` drives the long wire through ``spare_05_buf_0`` (buf_2 at
       (1072.1, 1434.5) um, about 92 um from ``_053454_``), which section
       15.2 lists as a twelfth spare. The round reports the slack at
       ``ack_rdata_o[8]`` to ``ack_rdata_o[12]``.
     - Sign-off setup at the slow corner; the report of M14
   * - M13
     - The event wire is longer and slower than section 15.4 gives. From
       ``spare_08_buf_0`` at (2030.2, 901.5) um to ``spare_05_sdff_1`` at
       (1114.8, 1427.0) um is 1.44 mm of Manhattan distance, not 1.3 mm.
       Section 14.4's 40 ps per 100 um leaves out the wire's resistance. With
       about 3.0 kohm and 250 fF the wire adds about 0.37 ns of RC delay, the
       buf_2 takes about 0.7 ns at 0.25 pF with a 0.8 ns output transition,
       and the far end sees a slew near 1 ns. The path from ``out_bad`` comes
       to about 2.0 ns, not 1.5 ns. It still has about 5 ns of slack and the
       slew is below the kit's 2.507 ns, so nothing fails. ``status_bad_q``
       also drives the a22oi about 350 um away and the a22oi drives the
       nand4 about 180 um away, both without the buf_2 that section 14.4
       asks for beyond 100 um, and eco120b's worst setup slack at
       ``ack_rdata_o[12]`` (+2.80 ns) covers both.
     - Minor
     - Section 15.4 gives these figures and states that the read path
       exceeds the 100 um rule because of its slack.
     - Sign-off setup and slew at the slow corner; the report of M14
   * - M14
     - Section 15.5 lists no report of the worst paths through the 11 used
       spares, which row M5 named as a cover, and the check list of
       ``make eco`` for eco120m holds none (the report of eco120b's flag
       paths names eco120b's cells). Section 15.5 also does not list the
       revision's hand-off views and their agreement with the block within
       10 ps, although ``make handoff`` takes every ECO revision.
     - Minor
     - Section 15.5 lists a report of the worst setup and hold paths
       through the used spares in both modes at both corners, and the
       hand-off views with their agreement.
     - The round's report; ``make handoff-agreement REVISION=eco120m``

M10 must be fixed in the plan and the script before the round runs, since a
metal-only round cannot repair the hold misses that it makes, and M11 to M14
are settled in sections 15.2 to 15.5 before the round runs.

The review also worked these cases and found them sound. The net
``_030395_`` (nand2 ``_073526_``) equals the inverse of the RTL's write to
``STATUS`` (``reg_write & page_regs & index == STATUS``, with ``perform``'s
DECODE state and its DECERR and SLVERR terms) in all 2^23 states of its 23
register bits, so the planned inverter, nand2, a21oi and inverter give
``status_bad_q & ~(write_status & cmd_wdata_q[12]) | bad_event_q``. The read
select ``_010388_`` is ``index == 2`` and not the COEF page, and the
qualifier ``net10564`` is ``perform & ~cmd_write_q & ~cal_space``, so their
product equals the RTL's condition for ``STATUS`` in ``ack_rdata_o`` in every
state, and no COEF, CAL or AIR read and no read of ``ID``, whose bit 12 is 1,
sees ``BAD``. ``net9539`` equals the hold term (neither DECODE nor HOST with
``host_ack``) and ``_058128_`` is nand2 of ``ack_rdata_o[12]`` and the same
term, so the a22oi gives the old next state or ``BAD`` in a ``STATUS`` read.
The event mux gives ``out_valid & out_bad``, and ``g_lane[0].u_lane.out_valid``
is the output of lane 0's ``out_valid`` register. ``clknet_leaf_40__000722_``
hangs below lane 0's gate, like ``out_lsat``'s ``leaf_44``, through four
inverting stages each, and goes from 7 to 8 sinks. After the change every
joined net has at most 8 loads (``net12325``, ``net11819``, ``net14046``,
``net10564`` and that leaf 8, ``net12185`` and ``out_valid`` 7, ``net11319``,
``_030395_``, ``_010388_``, ``net9539`` and ``cmd_wdata_q[12]`` 5 or 6,
``ack_rdata_o[12]`` 4, ``log_bad`` 3). The reset nets ``net12325`` and
``net12185`` carry the same function of ``rst_n``, ``scan_mode`` and the
core reset synchronizer as ``sticky_q[3]``'s, whose recovery slack was
+6.30 ns, and every joined scan-enable net is ``scan_en`` in true polarity.
The event mux adds about 90 um of wire (about 16 fF) to ``out_valid``,
whose worst setup slack was +2.31 ns. ``out_bad`` enters chain 6 about
7 um from ``log_offset[4]``, on a sibling leaf of the same gate. The chain
lengths of section 15.3 match the change list. The nand2 left without a load
is accepted by sign-off's structure check, which passed eco120s with 502
spare gates whose outputs are open. ``out_bad`` keeps its reset pin on the
group's tie-high, as the synthesized netlist's registers without reset do,
and the sign-off command's description says that its equivalence checks
match renamed registers. The revision's own proof ties the cut flip-flops'
loads to 0 and closes their scan links, which turns the a22oi back into the
old nand2. The event wire ends on one gate input, and its buf_2 output brings
0.7068 um2 of diffusion, which raises the kit's cumulative antenna ratio
from 200 far beyond the wire's about 1,300. In the four-state reset check the
event mux gives 0 while ``out_valid`` is 0, so ``out_bad``, which has no
reset, leaves ``bad_event_q`` known.
