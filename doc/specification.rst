===========================
Langeland-PCP specification
===========================

1 Design
========

Langeland-PCP is the spectral count preprocessor of a photon-counting CT
detector-module ASIC in IHP SG13G2. There is one ASIC on each of the 96
detector modules of the arc. The block receives the four threshold counts of
each pixel of one 64 x 32-pixel CdTe tile from the counter-link deserializer,
in raster order. It corrects the counts for pile-up and charge sharing,
normalizes them by per-pixel gain, takes the negative logarithm, subtracts the
air scan and sends four 16-bit line integrals per pixel to the module's link
framer.

A pixel is processed in a slot of three cycles, so a view of 2,048 pixels
takes 6,144 cycles. The 18,000 views/s protocol therefore needs
18,000 x 6,144 = 110.6 MHz, and the base revision runs at 115 MHz at the slow
corner (1.08 V, 125 C), a margin of 4.0 %. The second revision reaches
120 MHz by timing ECO for the 4,800-view protocol, whose 19,200 views/s need
118.0 MHz (1.7 % margin). A third revision, a 130 MHz speed grade, is made by
further timing ECO from the second's layout, for 21,160 views/s. A compact
derivative lays the same design out afresh in a die 20 % smaller and is
signed off directly at 120 MHz (section 10).

The block is one level, ``pcp``, with top module ``pcp_top``. It is
implemented flat, because 48,222 synthesized cells (``LANES`` = 2, the
smallest value allowed) and 11 SRAM macros do not call for a partition. The
plan's 32,000 cells was an estimate; section 8.5 gives the count by unit and
why it is larger. Eight 512x64 macros hold the calibration and three 64x64
macros form the line buffer of the charge-sharing window. Everything seen at
the ports and registers is defined in "Langeland-PCP interface", which is
normative for the formats, the arithmetic and the access rules.

2 Interfaces
============

The ports fall into the six interfaces listed below.

=====================  =====================================================  ===========
Interface              Ports                                                  Clock
=====================  =====================================================  ===========
Core clock and reset   ``clk``, ``rst_n``                                     clk
Counts input           ``cnt_valid``, ``cnt_ready``, ``cnt_sof``,             clk
                       ``cnt_data[47:0]``
Line-integral output   ``li_valid``, ``li_ready``, ``li_sof``,                clk
                       ``li_data[63:0]``
AXI4-Lite slave        ``s_axi_aclk``, ``s_axi_aresetn``, ``s_axi_aw*``,      clk_axi
                       ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
                       ``s_axi_r*`` (16-bit address, 32-bit data)
Interrupt              ``irq`` (level, active high)                           clk_axi
Scan                   ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,          tester
                       ``scan_out[7:0]``
=====================  =====================================================  ===========

Counts enter on the west edge and line integrals leave on the east edge. The
AXI4-Lite port, the interrupt, both clocks, both resets and the scan ports are
on the north edge. Each stream carries one pixel per beat. The external delays
of the interfaces are given in "Langeland-PCP integration notes", section 4.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The core clock ``clk`` has a period of 8.696 ns (115 MHz) in the base revision,
8.333 ns (120 MHz) in the 120 MHz revision and 7.692 ns (130 MHz) in the
speed grade. The AXI4-Lite clock ``clk_axi``
enters on ``s_axi_aclk`` at half that frequency. It is derived outside the
block from the same source, and each of its rising edges coincides with a
rising edge of ``clk`` at the block's pins. The crossings between the two
domains are therefore synchronous and timed, with no synchronizer. A request or
reply crosses as a toggle or a stretched pulse held in a register of one
domain and read directly by the other. The SDC declares ``clk_axi`` as a
generated clock of ``clk`` divided by two on ``s_axi_aclk``. The two clock
trees are balanced to each other, because the crossing paths are timed with
their insertion delays.

Setup uncertainty is 3 % of the period, but not below 0.250 ns on ``clk`` and
0.500 ns on ``clk_axi``, and hold uncertainty is 50 ps, with 5 % OCV derates
early and late. The floors are 3 % of the 120 MHz periods, so they bind in the
130 MHz grade. The chip may deliver the two clocks with up
to 150 ps of skew between the block's pins, so the SDC adds 150 ps to the
setup and hold uncertainty of the paths between ``clk`` and ``clk_axi``, in
both directions. The setup uncertainty of a crossing path is taken from the
capturing clock. A crossing path is timed over one ``clk`` period, because the
rising edges of ``clk_axi`` fall on every second edge of ``clk``. The
resulting values are listed below.

=====================  ========================  ===========================  =========
Clock or path          Period (ns)               Setup uncertainty (ns)       Hold (ns)
                       115 / 120 / 130 MHz       115 / 120 / 130 MHz
=====================  ========================  ===========================  =========
clk                    8.696 / 8.333 / 7.692     0.261 / 0.250 / 0.250        0.050
clk_axi                17.391 / 16.667 / 15.384  0.522 / 0.500 / 0.500        0.050
clk to clk_axi         8.696 / 8.333 / 7.692     0.672 / 0.650 / 0.650        0.200
clk_axi to clk         8.696 / 8.333 / 7.692     0.411 / 0.400 / 0.400        0.200
shift mode             40.0                      1.200                        0.050
=====================  ========================  ===========================  =========

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``clk_axi``
domain. Each domain has a two-flop synchronizer (``pcp_reset_sync``).
In functional mode the first flop samples the port as data and has no
asynchronous clear, so the internal reset asserts and releases at the second
rising edge of the domain clock after the port changes. A reset edge therefore
does not reach a macro pin or a crossing register in the middle of a cycle. In
scan mode a multiplexer after the synchronizer, selected by ``scan_mode``,
passes the port directly. Each port must be held low for at least four cycles
of its clock.

Most registers have an asynchronous active-low clear driven by the
synchronized reset. Two groups reset synchronously instead: the registers that
drive the SRAM macro pins (``A_MEN``, ``A_WEN``, ``A_REN``, address, data and
bit mask) and the registers that carry requests and replies between ``clk``
and ``clk_axi``. Their clock gates are open during reset, so a reset leaves no
macro or crossing with a partly cleared request. Datapath registers that a
valid bit qualifies have no reset.

A reset of one domain alone has the effects listed below. The outcomes at the
ports are given with the other cases where requests meet in "Langeland-PCP
interface", section 8.4.

======================  ============================================  ==========================================
Item                    ``rst_n`` alone                               ``s_axi_aresetn`` alone
======================  ============================================  ==========================================
Pipeline                Empties with no further output. The slot      Unaffected.
                        grid, the context counter and the line
                        buffer's row pointer restart.
Stream handshakes       ``cnt_ready`` and ``li_valid`` are low while  Unaffected.
                        the ``clk`` domain is in reset.
Register bank           Reset values (``RUN`` = 0, coefficients the   Unaffected.
                        identity, counters, sticky bits and
                        ``IRQ_EN`` 0).
SRAM contents           Kept.                                         Kept.
AXI front end           Holds ``AWREADY``, ``WREADY`` and             Returns to idle. ``irq`` is low during
                        ``ARREADY`` low while the ``clk`` domain      the reset.
                        is in reset.
Transaction in flight   Answered with SLVERR (``RDATA`` = 0) once     Gets no response. A write in it may or
                        the front end sees the ``clk`` domain in      may not take effect. A reply that arrives
                        reset. A late reply for it is discarded.      later for it is discarded.
                        A CAL or AIR write answered so may or may
                        not have changed the addressed word.
======================  ============================================  ==========================================

3.3 Modes
---------

The block has two modes, and the SDC files are arranged by them.

=======  =============  ===========  ==================================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  ==================================================
func     0              0            ``clk`` at 115, 120 or 130 MHz, ``clk_axi`` at half
shift    1              1            ``clk`` and ``s_axi_aclk`` driven by one 25 MHz
                                     tester clock (40 ns)
=======  =============  ===========  ==================================================

4 Data path
===========

The data path is a chain of units that act in pixel slots. The units are
listed below by instance and module.

==============  ==================  ==========================================================
Instance        Module              Function
==============  ==================  ==========================================================
``u_slot``      ``pcp_slot``        Slot grid, contexts, credits, fill decision
``u_input``     ``pcp_input``       Input register, pixel counter, view framing, ``RUN`` hold
``u_cal``       ``pcp_cal``         Calibration store, four banks of a CAL and an AIR macro
``u_pileup``    ``pcp_pileup``      Pile-up engine, three-pass loop with three contexts
``u_window``    ``pcp_window``      Rotating line buffer, 3 x 3 window, zero rule, drain
``u_lane[i]``   ``pcp_lane``        Arithmetic lanes, one bin of one centre per cycle
``u_output``    ``pcp_output``      Bin collection, result FIFO, ``li_*`` port
``u_regs``      ``pcp_regs``        Register bank in the ``clk`` domain
``u_axi``       ``pcp_axi``         AXI4-Lite front end in the ``clk_axi`` domain
==============  ==================  ==========================================================

The SRAMs, the clock gates and the reset synchronizers sit behind the wrappers
``pcp_sram_512x64``, ``pcp_sram_64x64``, ``pcp_clock_gate`` and
``pcp_reset_sync``.

4.1 Slot grid
-------------

``u_slot`` runs a phase counter (0, 1, 2) that is free-running from the
release of the ``clk``-domain reset, and a slot counter modulo 3 that counts
each grid slot, filled or empty. The slot counter gives the context of the
slot (``ctx`` = g mod 3 for grid slot g). A slot starts in phase 0. It is filled
when the input register holds a beat that may start, or when a drain step is
due, and, if the step yields a result, a credit is available. A beat that
arrives within a slot waits in the input register for the next phase 0, so a
late beat cannot start a slot off the grid. An empty slot moves nothing.

Each unit acts in fixed phases of the grid. All latencies are therefore fixed,
and the SRAM access pattern is the same in all slots.

4.2 Input unit
--------------

``u_input`` holds one beat and counts the column (6 bits) and the row (5 bits)
of the pixel, which gives the pixel index p = 64y + x. A view starts with its
first beat and ends at its 2,048th pixel, at a beat with ``cnt_sof`` that
arrives early, or by ``CTRL.FLUSH``. The last two cases give a short view. A
short view is not padded. It yields one result per accepted pixel, and the
pixels it lacks count as zero neighbours. A first beat without ``cnt_sof`` is
still pixel 0 and is counted as a framing error. The framing rules are given
in full in "Langeland-PCP interface", section 6.

After a short view, the first beat of the next view waits in the input
register until the short view's drain has finished, which takes at most 65
slots, and starts in the slot after it. The
drain of a short view can still read all three line buffers, and the next
view's row 0 would overwrite one of them. ``cnt_ready`` is low while the beat
waits: at most 66 slots (198 cycles), or 132 slots (396 cycles) after a
``FLUSH`` that ends a view whose first beat still waits for the drain before
it. That view of one pixel drains after the earlier view's drain, and the
next view's first beat waits for both.

With ``RUN`` = 0, beats are accepted only while a view is open, so the open
view can complete. A beat with ``cnt_sof`` that arrives then ends the view
and is held in the input register, without starting its view, until ``RUN`` is
set.

4.3 Calibration store
---------------------

``u_cal`` holds four banks by pixel quarter (bank = p[10:9], word = p[8:0]).
Each bank contains a CAL macro, which holds the dead time and the four bin
gains of each pixel, and an AIR macro, which holds the four air-scan values.
Both are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros behind ``pcp_sram_512x64``.

The store has three ports. The dead-time port reads the dead time of the
incoming pixel. The gains port reads the gains and air values of the centre
that the lanes process, which is 65 pixels behind and mostly in the same bank.
The two reads of a bank's CAL macro are therefore placed in two different fixed
phases of the slot. The other macros are accessed at most once per slot, and
no macro more than once per cycle. The host port carries AXI4-Lite accesses
from ``u_regs`` and is used only while ``RUN`` = 0 and ``BUSY`` = 0, so it
does not meet a pipeline read. Host writes honour the byte strobes through the
macro's bit mask.

Read data are registered at the macro pins with no logic in between (512
capture flip-flops), and the bank multiplexers follow these registers.
``A_MEN`` is high only in the cycle of an access and only for the addressed
macro. ``A_DLY`` is tied high and the BIST inputs are inactive.

4.4 Pile-up engine
------------------

``u_pileup`` solves the paralyzable dead-time model, m = n exp(-n tau), for
the true count n by fixed-point iteration of n = m exp(n tau). The measured
count m is the sum of the four bins (14 bits), and n starts at m. Each pass
computes x = n tau (16 x 10 multiply), e = exp(x) by a 32-segment
piecewise-linear table with a 10 x 10 interpolation multiply, and n = m e
(14 x 14 multiply). After the third pass each bin is scaled by the last e,
which equals n / m. The exact arithmetic is defined in "Langeland-PCP
interface", section 5.1. A pass whose product n tau reaches 2^25 (x = 1.0) is
beyond the table. It takes the table's last value and counts a saturation
event.

The pass is a loop of three register stages of one cycle each, and the loop
holds three pixel contexts. The pixel of grid slot g takes context g mod 3,
which is at the loop's entry in phase g mod 3. The pixel enters there, makes
its three passes in nine cycles and leaves through a realignment delay of
2 - (g mod 3) cycles. A pixel therefore leaves the engine a fixed number
of cycles after its slot started, and its context is free again for slot
g + 3. The loop depth stays at three, because the three contexts match the
three-cycle slot.

The logic of one pass is about 18 ns at 120 MHz. Three stages of 6.9 ns give
20.7 ns, which leaves 2.7 ns for an uneven split. Stage boundaries fall inside
the multipliers where needed, in carry-save form.

4.5 Window
----------

``u_window`` builds the 3 x 3 neighbourhood of each centre from a rotating
three-row line buffer, in the manner of the rotating line buffer of "Design of
a hardware acceleration engine for image binarization", section 3.1. The line
buffer uses three ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros behind
``pcp_sram_64x64``. A word holds the four 14-bit corrected counts of one pixel
(56 of its 64 bits).

A row pointer modulo 3 advances at each row and runs on across views. Only
``rst_n`` clears it. The corrected counts of pixel (x, y) are written to the
pointer's buffer at address x, while the two other buffers, which hold rows
y - 1 and y - 2, are read at address x. Each macro is therefore accessed once
per slot. The window holds three columns of three rows, and a centre leaves
65 pixels (one row and one column) behind the pixel that completes its
window. The slot of pixel p yields the centre p - 65 in raster order.

Neighbours off the sensor (row -1, row 32, column -1 and column 64) count as
zero, and so do the pixels that a short view lacks. The rule is taken from the
pixel counter and not from the buffer index, so stale buffer contents from an
earlier view or from before a reset cannot reach a result. Edges are not
replicated, unlike the method of "Design of a hardware acceleration engine for
image binarization", section 1.2. For each bin the window forms the centre
value C (14 bits), the sum E of the four edge neighbours (16 bits) and the sum
K of the four corner neighbours (16 bits).

Because a view has 32 rows, the pointer moves on by 32 mod 3 = 2 per view, and
the next view's row 0 goes to the buffer of the previous view's row 29. The
last 65 centres of a view, (63, 30) and row 31, leave in drain steps. When the
next view follows at once, these steps share the slots of its row 0 and of
pixel (0, 1), which yield no result themselves. The drain then reads the
buffers of rows 30 and 31 while row 0 writes the third, so a full view costs
2,048 slots in steady state. When no beat follows, the drain steps take empty
slots.

4.6 Lanes
---------

``LANES`` arithmetic lanes (parameter of ``pcp_top``, 2 to 4, default 2)
process one bin of one centre per cycle, fully pipelined. For output bin b a
lane forms the weighted sum of C, E and K over the four input bins with twelve
signed 12-bit coefficients, clamps a negative sum to zero, multiplies by
gain[b] (20 x 12 bits), takes the natural logarithm by leading-one
normalization, a 32-entry table and a 10 x 10 interpolation, and subtracts it
from air[b]. The result is clamped to 16 bits. The 48 coefficients are the
identity after reset.

With two lanes, bins 0 and 1 enter in phase 0 and bins 2 and 3 in phase 1,
so two lanes fill the three-cycle slot. More lanes shorten the latency but not
the slot. The lanes move the size of the block most. ``LANES`` is set after
the first synthesis to the value whose cell count comes nearest 32,000, and
the record of that synthesis run gives the value.

4.7 Output unit and credits
---------------------------

``u_output`` collects the four bins of a centre into ``li_data``, holds the
results in the result FIFO and drives the ``li_*`` port. ``u_slot`` keeps a
credit counter that starts at the FIFO depth D after reset. A slot that will
yield a result takes a credit at its start, and a result taken on ``li``
returns one. The pixels of row 0 and pixel (0, 1) complete no window, so
their slots take no credit unless a drain step shares them. The first view
after reset therefore cannot deadlock on credits.

With ``li_ready`` high, a credit is held from the slot start until its result
is taken, L cycles later, and it can be used again one cycle after that.
Slots start every three cycles, so D = ceil((L + 1) / 3) credits carry one
result per slot and a full stream does not wait on credits. The RTL has
L = 31 cycles with two or three lanes (dead-time read 4, pile-up engine 13,
gains read and window sums 6, lane 5, FIFO and port 3), so D = 11. The plan's
estimate of 8 to 10 entries assumed a shorter latency. An assertion in the top
level fires when a step waits for a credit while the FIFO is empty, and it
fired in a trial with D = 10.
With ``li_ready`` low, the FIFO fills, the credits run out, slots stay empty
and ``cnt_ready`` falls. No result is lost or duplicated.

5 Clock gating and idle power
=============================

Standard-cell idle power must be at most 15 % of full load, because the
module's heat drifts the gain of the CdTe sensor and the gantry idles for
minutes between scans. Full load is continuous views of pseudo-random counts
with ``li_ready`` high. Idle is ``RUN`` = 1 with the clock running, no beats
and the pipeline drained. Both are windows of the testbench run
``+test=workload``, and the power check is run once for each window. The two
figures are recorded from those checks and are not yet available.

Three levels of gating reach the target:

1. One gate per unit (``u_pileup``, ``u_window``, each lane and ``u_output``),
   open only while the unit holds a pixel in flight, or during reset where
   synchronous-reset registers sit behind it. One gate per calibration bank for
   its address, data and capture registers, placed in the middle of the bank's
   channel and open for the bank's pipeline reads and host accesses.
2. Register-level gating from the slot-phase enables, which synthesis infers.
   The base's synthesis infers one such gate only, because the reset
   ports' path exceptions reach the enables (section 11.1). The compact
   derivative's own synthesis gates 2,202 bits behind 297 gates.
3. ``A_MEN`` low except in the cycle of an access, and only for the addressed
   macro.

The designed gates use ``pcp_clock_gate`` around ``sg13g2_slgcp_1``. Its drive
is 1, so a buffer follows it where the load is large. The capture registers of
a bank pass one gate level only, which keeps their clock within the insertion
delay limit (section 8.4). In idle, only the slot grid, the input unit's
control, the register bank, the AXI4-Lite front end and the clock tree up to
the gates still toggle.

6 Test
======

The design has full scan. All flip-flops are scan flip-flops in eight balanced
chains, which do not cross a clock domain and never end on the first stage of
a synchronizer. ``scan_en`` is the test enable of every clock gate, so gated
registers shift. The RTL leaves ``scan_in`` unused and ties ``scan_out`` low,
and the scan insertion connects both to the chains. In shift mode both clocks
are one 25 MHz tester clock and the reset ports drive the internal resets
directly.

A script of the project simulates the scan shift through all chains. A short
four-state simulation checks that no control output is unknown after reset.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.5:1, sized from 52 % starting utilization
(standard-cell and macro area after synthesis, over the core area). The areas
that size it are listed below.

============================  =========  =====================  ============
Item                          Count      Size (um)              Area (mm2)
============================  =========  =====================  ============
512x64 macro                  8          784.48 x 191.34        1.201
64x64 macro                   3          784.48 x 64.36         0.151
Standard cells (estimate)     33,200                            0.65
Total                                                           2.00
============================  =========  =====================  ============

The core area is 2.00 / 0.52 = 3.85 mm2. At 1.5:1 that is
sqrt(1.5 x 3.85) = 2.40 mm by 1.60 mm. A bank stack (two macros and a
100 um channel) is 2 x 191.34 + 100 = 483 um high, so the two stacks leave a
band of 1,600 - 966 = 634 um for the pipeline. The line-buffer stack needs
193 um of macro height plus the window channel, which fits in the band. The
openings between the banks are 2,400 - 2 x 784.48 = 831 um wide.

The outline was fixed at RTL freeze (section 8.7) from the synthesis of the
frozen RTL: 0.644 mm2 of standard cells (buffers aside) and 1.352 mm2 of
macros at 51.9 % of a core of 2,400.00 x 1,602.72 um (3.846 mm2), in a die of
2,440.32 x 1,648.08 um (4.022 mm2). The core and die are snapped to the rows
and sites, so the utilization falls just under 52 %.

7.2 Placement
-------------

The placement is shown below, with north at the top.

.. code-block:: text

         north: s_axi_*, irq, clk, s_axi_aclk, rst_n, s_axi_aresetn, scan_*
      +------------------------------------------------------------------------+
      | CAL0  R0, pins S       | AXI front end,       | CAL1  R0, pins S       |
      |   bank 0 channel, gate | register bank,       |   bank 1 channel, gate |
      | AIR0  MX, pins N       | bank 0/1 mux         | AIR1  MX, pins N       |
      |------------------------+                      +------------------------|
      |                         LB0  R0, pins S                                |
    W | cnt_* > u_input         window channel         lanes > u_output > li_* | E
      |         u_pileup        LB1  MX, pins N                                |
      |                         LB2  R0, pins S                                |
      |------------------------+                      +------------------------|
      | AIR2  R0, pins S       | bank 2/3 mux,        | AIR3  R0, pins S       |
      |   bank 2 channel, gate | lanes                |   bank 3 channel, gate |
      | CAL2  MX, pins N       |                      | CAL3  MX, pins N       |
      +------------------------------------------------------------------------+
                    south: no pins

Each bank's CAL and AIR macros face each other across a channel of about
100 um that holds the bank's address, data and read-capture registers and the
bank's clock gate in its middle. The CAL macro is flush with the north or
south core edge. The channels open towards the central openings, which hold
the bank multiplexers. The band between the banks carries the pipeline from
west to east. The three line-buffer macros stand in the middle of the band as
a stack. Two of them face each other across a channel that holds the window
registers, and the third stands back to back with one of them and faces the
band. No wire crosses the stack, so the passages above and below it carry
all traffic between the band's ends and the openings. The passage above
carries the window's charge-sharing logic, which is the largest unit and
spreads into the north opening, and the register bank's coefficients, so the
stack sits 65 um below the band's middle: the passage above is 246 um high
and the one below 111 um. Centred, the stack left the passage above short of
tracks at its ends (run r18).

Macro pins face the logic that uses them, and no signal crosses a macro,
because Metal1 to Metal4 are blocked over the macros and Metal5 carries the
macro straps. Signals route on Metal1 to Metal5.

7.3 Power grid
--------------

The grid has Metal1 followpins, vertical TopMetal1 and horizontal TopMetal2
straps, and a ring on TopMetal1 and TopMetal2. Over each macro, horizontal
Metal5 straps join the macro's Metal4 supply pins to TopMetal1 (``VDD!`` and
``VDDARRAY!`` to VDD, ``VSS!`` to VSS). The block's supply pins are on
TopMetal2. Static IR drop must be at most 3 % per rail, with the supply fed
where the chip grid meets those pins.

8 Budgets
=========

Timing is designed for 120 MHz from the first synthesis, so that the ECO only
resizes and buffers.

8.1 Logic per stage
-------------------

At the slow corner a single-cycle stage at 120 MHz has 8.333 ns, less the
0.250 ns setup uncertainty and the 0.34 ns setup of the scan flip-flop. Divided
by the 5 % late derate this leaves 7.374 ns, and the flip-flop's clock-to-output
of 0.375 ns leaves 7.0 ns at zero slack. The logic budget is set to 6.9 ns per
stage, which keeps 0.1 ns for local clock skew and wire.

The base flow repairs setup to a margin of at least 0.36 ns, the difference
between the two periods (8.696 - 8.333 = 0.363 ns, of which the smaller
uncertainty at 120 MHz returns 0.011 ns). A register path that closes with this
margin at 115 MHz therefore holds at 120 MHz, and the ECO stays within its 5 %
of cells. A port budget is a share of the period, so a port path needs only
its internal share of the 0.363 ns.

The 130 MHz grade lies outside this budget. At 7.692 ns the same sum leaves
6.39 ns of logic at zero slack, 0.51 ns less than a stage may hold, so the
grade's ECO sizes the cells of the stages that use more than that. Its
round 0 missed by 0.289 ns at most, on 29 endpoints (runs/eco_rounds.rst).
The SRAM reads of section 8.2 keep 0.36 ns for the wire from a 512x64 macro
at that period.

The crossings between ``clk`` and ``clk_axi`` carry up to 0.40 ns more setup
uncertainty than a ``clk`` path (section 3.1). They are plain
register-to-register paths with little logic, so the allowance costs no
stage.

8.2 SRAM reads
--------------

The 512x64 macro's clock-to-output is 6.5 ns at the slow corner with the
clock slew and load that it sees here (6.42 ns at the table's smallest entry),
and the 64x64 macro's is 5.2 ns. With the 7.374 ns of section 8.1, 0.87 ns is
left for the
wire from a 512x64 macro to its capture register and 2.17 ns for a 64x64
macro. The read data are therefore captured at the pins, by registers whose
clock is not earlier than the macro's, and the bank multiplexers follow the
capture registers.

8.3 SRAM hold
-------------

Hold into the macros' inputs is 0.85 to 1.0 ns on the address and 1.05 to
1.09 ns on data and bit mask at the slow corner. The launch
registers of the address, data, bit-mask and control pins sit on a clock
branch no earlier than the macro's, and the remaining hold is repaired with
delay cells. A 512x64 macro has 140 timed inputs (9 address, 64 data, 64 bit
mask, 3 control) and a 64x64 macro has 137, so the eleven macros have 1,531.
About 1,300 delay cells are expected, and the routed run gives the count.

8.4 Clock insertion delay
-------------------------

The specification's limit on clock insertion delay is 3.0 ns at every sink,
SRAM clock pins included. The farthest sinks are the capture registers at the
channel ends, about 2.5 mm of wire from the clock pin. Two gate levels and a
buffer after the drive-1 gate give 2.8 to 3.2 ns there with derate, so these
registers pass one gate level only, the bank gate in the middle of the
channel, and the tree's branches are budgeted so that the channel ends meet
3.0 ns. The project's insertion-delay script measures all sinks at all corners
from the first clock tree on.

8.5 Cells
---------

The plan's estimate and the synthesized count by unit are listed below. The
specification's ceiling is 64,000 cells, twice the planned 32,000. The counts
come from a synthesis with the units kept apart at 8.696 ns; the flow's flat
synthesis of the frozen RTL gives 48,222 cells, 5,064 of them flip-flops.

=================================================  ==========  ===========
Unit                                               Estimate    Synthesized
=================================================  ==========  ===========
Lanes (two)                                        22,000      25,521
Pile-up engine                                     3,500       5,763
Window                                             2,500       5,508
Calibration store (512 capture flip-flops)         2,000       2,787
Register bank and AXI4-Lite front end              1,500       4,354
Result FIFO and output unit                        700         3,436
Slot grid, input unit and top                      1,000       1,437
Total                                              33,200      48,806
=================================================  ==========  ===========

``LANES`` is 2, the smallest value the specification allows, so no other value
comes nearer 32,000; each further lane would add about 12,700 cells. The
units are larger than planned because the kit has no full-adder cell, so each
multiplier maps to some 350 to 800 cells, and because the window keeps three
columns of four bins with their neighbour sums, and because the 48
coefficients are flip-flops in the register bank with a copy for each lane in
the window. No logic was added to
reach a size.

8.6 Figures from runs
---------------------

The figures below come from the runs named beside them. The layout figures
are those of the whole sign-off run full4 on the layout of run r18, which the
clean-checkout run rel1 reproduced and signed off, and of round 0 of the
120 MHz revision on the same layout.

=========================================  ==================================  ==============================
Figure                                     Value                               Run
=========================================  ==================================  ==============================
``LANES``, synthesized cells               2, 48,215 (60,164 with 3 lanes)     Synthesis, full4
Latency L and FIFO depth D                 31 cycles, 11 results               ``+test=workload`` (RTL)
Cycles per view (``bench_view_cycles``)    6,144                               ``+test=workload``, full4
Standard-cell power, full load and idle    42.18 mW and 5.18 mW (12.3 %)       ``make idle-power``, typical
Same at 120 MHz                            44.01 mW and 5.40 mW (12.3 %)       ``make eco-idle-power``
Setup slack at 115 MHz, slow corner        +0.703 ns                           full4
Setup slack at 120 MHz, same layout        +0.352 ns                           eco0-full (round 0)
Setup slack at 130 MHz, 120 MHz layout     -0.289 ns, 29 endpoints             eco130-0-full (grade round 0)
Setup slack at 130 MHz, 98 cells sized     +0.014 ns                           eco130-1-full (grade round 1)
Same at 130 MHz, power                     47.75 mW and 5.85 mW (12.3 %)       ``make eco-idle-power``, grade
Hold slack, slow and fast                  +0.221 ns, +0.054 ns                full4
Largest insertion delay                    2.014 ns (slow), SRAM 1.501 ns      ``make insertion-delay``
Static IR drop                             1.00 mV (0.08 %)                    full4
Placed cells, standard-cell area           56,786, 0.800 mm2                   full4
=========================================  ==================================  ==============================

8.7 RTL freeze
--------------

The RTL was frozen at commit 7954766, once the testbench covered every line
and branch and caught 30 of 30 mutants and 19 of 20 in control logic. At
freeze the flow's synthesis gives 48,222 cells (5,064 flip-flops), 0.644 mm2
of standard cells and 1.352 mm2 of macros, with ``LANES`` = 2, and the outline
of section 7.1. A later change of the RTL needs a reason from a report, a
review or a failing test.

9 ECO revision
==============

After the base signs off at 115 MHz, timing ECO rounds on its routed database
raise ``clk`` to 120 MHz and ``clk_axi`` to 60 MHz, with no RTL change. Macros,
pins, the power grid and the clock gates stay where they are, and at most 5 %
of the base's placed standard cells are resized, moved or added (2,839 of the
56,786 placed cells of the whole run full4). Each round is proved equivalent
to the frozen RTL and signed off at 120 MHz with all other targets held, under
a separate sign-off configuration with the same limits. The record of each
round gives its WNS, TNS and idle power.

Register paths already hold at 120 MHz through the base's repair margin
(section 8.1). The rounds therefore deal with the port paths, whose budgets
shrink with the period, the SRAM capture paths, whose margin falls from
1.21 ns to 0.87 ns, and hold at the fast corner after resizing.

Round 0 is the base's routed database, unchanged, timed and signed off at
120 MHz. A further round runs the post-route repair stage on the database of
the round before it, with the sign-off extraction of that database, and only
for what that round's sign-off run finds. At 8.333 ns, 3 % of the divided
``clk_axi`` period is 0.49998 ns, under the 0.5 ns that 3 % of 60 MHz gives,
so the revision's functional constraints round each setup uncertainty up to
the picosecond. This is the one constraint change of the revision, and it is
kept as a patch of the base's constraints.

10 Compact derivative
=====================

The compact derivative is the same design in a smaller outline: the same RTL
with ``LANES`` = 2 and the same testbench, laid out afresh and signed off
directly at 120 MHz (``clk`` 8.333 ns, ``clk_axi`` 16.667 ns) with no ECO.
Release 1.3 laid out the base's synthesized netlist. From release 1.4 the
derivative has a synthesis of its own at 8.333 ns, with register-level
clock gates (section 11). Its limits are the specification's for the
derivative, its sign-off configuration is ``signoff/pcp_compact.toml`` (run
name ``pcp-compact``), and the flow builds it with ``LAYOUT=compact``. The
three released revisions keep their layouts. The base outline left wide
empty areas beside the calibration macros, and block area is cost on each of
the 96 modules. Shorter wires should also lower switching power.

10.1 Outline
------------

The outline is sized from 65 % starting utilization at 1.5:1, from the
synthesized area of the frozen RTL, with the base's core-to-die margins. The
figures are listed below.

==============================  =======================  ============================
Item                            Base                     Derivative
==============================  =======================  ============================
Standard cells, buffers aside   0.644687 mm2             0.644687 mm2 (own: 0.615893)
Macros                          1.352287 mm2             same
Starting utilization            52 %                     65 %
Core (um)                       2,400.00 x 1,602.72      2,147.04 x 1,432.62
Die (um)                        2,440.32 x 1,648.08      2,187.36 x 1,477.98
Die area (um2)                  4,021,843                3,232,874 (at most 3,235,000)
Bank stack, core edge inward    191.34 + 100 + 191.34    191.34 + 80 + 191.34
Band between the bank stacks    637.36                   507.26
Openings between the banks      831.04 wide              578.08 wide
==============================  =======================  ============================

The core is sqrt(1.996974 / 0.65 x 1.5) = 2,146.7 um wide, rounded up to the
0.48 um site, and 2,147.04 / 1.5 = 1,431.36 um high, rounded up to 379 rows of
3.78 um. The utilization is then 64.92 % with the base's netlist, which the
outline was sized from, and 63.99 % with the derivative's own netlist
(0.615893 mm2 of standard cells, buffers aside), to which the floorplan check
holds it. The margins of 20.16 um (west and
east) and 22.68 um (south and north) hold the power ring. The die is only
2,126 um2 under the specification's goal, and three more sites or one more
row would break it, so the core is fixed at these figures rather than sized
again from a netlist, and the floorplan check holds the die area to the
goal.

10.2 Macro arrangement
----------------------

The arrangement follows the data flow of the base (section 7.2). Counts
enter on the west into ``u_input`` and pass the calibration banks by pixel
quarter, ``u_pileup``, the window's line-buffer stack and the lanes, and leave
on the east from ``u_output``. AXI4-Lite comes from the north into the north
opening, which holds the register bank, the AXI front end and the loading of
the banks. The banks stand in the corners with the CAL macro flush with the
north or south core edge and the AIR macro facing it across the bank channel,
in the base's orientations.

The line-buffer stack stands in the band against the east core edge, under
the east bank column. Lines 0 and 1 face each other across the 80 um window
channel, which opens to the west, and line 2 stands back to back with line 1,
two rows apart, and faces the passage below the stack. The band west of the
stack, 1,362 um long, and both openings then form one region. It holds the
input unit and the pile-up engine at its west end, and the window's logic,
the lanes, the bank multiplexers and the register bank in the middle, with no
macro between the window channel's mouth, the lanes and the multiplexers. The
passages above and below the stack end at the east edge. They hold the output
unit and line 2's registers, and the line integrals leave through them.

The stack is 784.48 um wide and the openings only 578.08 um, so it must
stand under a bank column. In the middle of the band, centred or with its
east end inside the openings (runs c1 to c3), the window's logic and the
lanes filled both openings and both ends of the band, and their own nets
crossed the pinches between the stack's ends and the AIR macros. Global
routing then overflowed by 8,700 to 12,700 tracks whatever the stack's
orientation, drop or density caps. Against the east edge (run c4) the same
netlist routed with 20 tracks over and 12 % less wire.

The stack is placed 30 um below the band's middle and then moves by whole
rows, at most four, until the window channel's lower edge lies nearest an
edge of the global router's 7.2 um gcells (section 10.3). With the row grid
and that move it stands 43.01 um below the middle, so the passage above is
156.32 um high and holds the output unit, and the one below is 70.30 um high
and holds line 2's registers.

10.3 Channels and tracks
------------------------

Signal tracks follow the cells' grid (0.42 um on the horizontal layers
Metal1, Metal3 and Metal5, 0.48 um on the vertical layers Metal2 and Metal4).
Metal1 to Metal4 are blocked over the macros, and Metal5 there carries the
macro straps, so no signal crosses a macro. With the global router's
derating (Metal1 0.90, Metal3 0.35, Metal5 0.15), a horizontal cut offers
(0.10 + 0.65 + 0.85) / 0.42 = 3.81 tracks per um of height, and a vertical
cut (Metal2 0.50, Metal4 0.15) (0.50 + 0.85) / 0.48 = 2.81 tracks per um of
width.

The first plan sized the passages from the base's routed layout (run rel4),
counting with ``scripts/cut_demand.py`` the nets that cross the base's stack
ends, bank channel mouths and the north opening's lower edge: 466 nets above
and 248 below the stack at its west end, 223 at a bank channel's mouth, 184 at
the window channel's mouth and 1,312 across the north opening's edge. Those
counts held for no arrangement with the stack in the middle of the band
(runs c1 to c3), because the window's logic and the lanes spread into every
region round the stack and their own nets made most of the overflow.

With the stack against the east edge, the derivative's own placement (run
c14) gives the cuts listed below, counting each net whose cells lie on both
sides of a cut.

================================================  =========  =======  =====  =====
Cut                                               Length     Derated  Nets   Share
                                                  (um)       tracks
================================================  =========  =======  =====  =====
Stack's west face and the east banks' channels    466.62     1,778    839    47 %
North opening's lower edge                        578.08     1,624    932    57 %
South opening's upper edge                        578.08     1,624    865    53 %
================================================  =========  =======  =====  =====

The window channel's mouth alone (80 um, 305 derated tracks) carries all
traffic of the window's registers now that the channel opens west only:
about 306 nets if the channel held the whole 3 x 3 window (section 7.2), and
about 186 with only the line buffers' launch and capture registers in it.
The window's 504 flip-flops alone would fill the channel's rows at the
placement density, so its cap of 50 % leaves most of the window's registers
west of the mouth, which the placement shows.

A bank channel holds each bank's address, write-data, mask and read-capture
registers, the tie cells of the BIST inputs (142 of the 348 signal pins of
each macro) and the escapes of 696 signal pins. In the base's layout of run
rel4 each channel held about 18,100 um2 of cells, of which 105 to 194 um2
were delay cells, so hold into the macros needs few cells in the channel.
That is 41 % of the 15 rows between the halos of an 80 um channel, under the
channel's density cap of 50 %. 80 um give 305 derated tracks at the mouth
for at most 223 nets.

The cuts have room on average, and what overflowed in the runs with the stack
against the east edge was one track at a time, where wires turn round a
macro corner or out of the window channel's mouth. The cell density is
therefore capped at 20 % in a box of 100 um before the mouth and 50 um beyond
its sides, and at 50 % in 60 um squares that reach out from every macro
corner standing free of the core's edge, into each of the four quarters
round it. Where boxes overlap, at the mouth's corners, both caps are given
to the placer; which of them it applies there was not checked. The window
channel's lower edge lies on a gcell edge, so that no gcell there is left a
few tracks. The placer spreads the cells to a density of 0.68 and makes room
for wires from 0.85 of the capacity on, and the global routes are drawn
without timing weights, since setup keeps 0.7 ns at that stage.

Global routing must end with no overflow before detailed routing. The best
layout (run c14) ends 2 tracks over the derated capacity on two gcell edges
beside the stack's west face, at the lower corner of line 2 and under the
window channel's lower edge, where the stack's edges cut the gcells; each
edge has a free track, and the router stops once every overflowing edge has
one. Detailed routing then closes with no violation. The target is not met,
and ``signoff/pending`` lists it.

10.4 Pins and port wires
------------------------

The ports keep the base's edges and order along each edge. The order is read
from the base's floorplan, and the pins are spread evenly over the same
regions as in the base: the counts over the band on the west edge (51 pins
over 487.26 um), the line integrals over the passages on the east edge, where
the stack takes the band's middle (67 pins over 186.62 um between the
halos),
and AXI4-Lite, the interrupt, the clocks, the resets and the scan ports over
the north opening (137 pins over 558.08 um). The floorplan check compares the
edge and order of every port with the base's placed DEF, and sign-off's
frozen check with the base's final DEF, on the ports and their order alone.

No port wire may be longer than 210 um as laid out (the rule of the 120 MHz
revision's round 1). After the clock tree, every signal port whose net
spans more than 100 um gets an ``sg13g2_buf_4`` on the core point nearest
its pin, as in that round, so the port's own wire is the short stub to the
buffer. The buffers are kept from later repair.

10.5 Power grid
---------------

The grid is the base's (section 7.3) on the new outline: Metal1 followpins,
TopMetal1 straps every 37.8 um of each net, TopMetal2 straps every 75.6 um, a
ring on both top metals, and Metal5 straps over each macro. Sign-off judges
the drop at the typical corner, 1.2 V. The base dropped 1.00 mV (0.08 %) at
42.2 mW of standard-cell power (run full4). The derivative draws about
44 mW of standard-cell power at 120 MHz, and the eleven macros add about
13.4 mW (three 512x64 reads, one 64x64 write and two 64x64 reads a slot at
the typical corner's energies). Scaled by that current, the drop is about
1.4 mV (0.11 %) through the same strap pitch, against the limit of 3 %.

10.6 Clock tree and insertion delay
-----------------------------------

The clock gates are the RTL's (section 5), the tree is built as in the base
with clusters of at most eight sinks, and ``clk_axi`` is balanced to ``clk``
at its root. The farthest sinks are again the capture registers at the ends
of the bank channels, which pass one gate level only. The base reached
2.014 ns at the slow corner over about 2.56 mm of wire from the clock pin.
The derivative's farthest sink is about 2.3 mm away, at the far end of a
south bank channel, so its insertion delay is budgeted at 2.1 ns at the slow
corner against the limit of 3.0 ns.

With the RTL's gates alone, release 1.3's derivative idled at 11.55 % of
full load. The derivative's own synthesis adds register-level gates
(section 11), which lower idle power to 5.97 % of full load, against the
limit of 15 %. The derivative's own idle-power check measures it on its
routed layout.

10.7 Timing at 120 MHz
----------------------

The flow times the derivative at 8.333 ns from the first placement, with the
120 MHz revision's constraints (the base's, with its uncertainty rounding).
The base repaired setup to 0.36 ns so that 120 MHz held on its layout; the
derivative is repaired at its own period, with 0.1 ns in hand before the
tree and after it for the router's estimate against sign-off's extraction.
Hold is repaired with 0.1 ns, as in the base. The stage budget of section
8.1 holds at this period for registers on one gated branch. Between units
behind different gates the 5 % derates on up to 1.5 ns of clock path that
the two do not share cost up to 0.15 ns, which the repair on the built tree
sees and meets. The stack's place lengthens some register paths: from the
pile-up engine at the band's west end to the line buffers' write registers
at the east end, from line 2's registers round the stack's west face to the
window's, and from the lanes to the output unit, each up to about 1.9 mm,
which costs 0.7 to 1.4 ns of buffered wire at the slow corner. The 0.1 ns
that section 8.1 keeps for wire does not cover that, so these paths rest on
the logic they hold being shorter than a full stage, which the repair on
the placed and routed design measures. A 512x64 read leaves 0.87 ns for the
wire to its capture register (section 8.2), which the capture registers at
the pins meet with the channel 80 um high. The port budgets are the 120 MHz
figures (counts 3.3 ns, line integrals 3.75 ns, AXI4-Lite 8.3 ns), and a
port buffer adds 0.27 to 0.31 ns at the slow corner with the 0.094 pF that
a port net of 100 to 200 um and its loads present, which every port budget
has in hand. The line integrals' pins stand over both passages beside the
stack, so 18 of them reach the output unit round the stack's west face.
Misses that remain on the routed layout are mended by the post-route stage
(``make post-route``), whose output is then the derivative's layout.

10.8 Hand-off
-------------

``make handoff`` writes the derivative's views as it does the other
revisions': GDS, LEF, Liberty at three corners, netlist, SPEF and SDC. The
supply pins are on TopMetal2, where the grid's straps meet the ring.

10.9 Figures from runs
----------------------

The derivative's figures are listed below with the runs that made them. The
layout is that of run pw10 (section 11.6), which the whole run
compact-full3 judged. Release 1.3's layout, laid out from the base's
netlist, was that of run c14.

=========================================  ==================================  ==============================
Figure                                     Value                               Run
=========================================  ==================================  ==============================
Die, core, utilization at the floorplan    2,187.36 x 1,477.98 um, 2,147.04    pw10, ``make check-floorplan``
                                           x 1,432.62 um, 63.99 %
Placed utilization, cells, cell area       69.22 %, 52,901, 776,922 um2        compact-full3
Passages above and below the stack         156.32 um and 70.30 um              pw10
Global-route overflow                      2 tracks on two gcell edges         pw10
Wire length                                3,416,529 um                        compact-full3
Setup slack at 120 MHz, slow corner        +0.610 ns                           compact-full3
Hold slack, slow, typical and fast         +0.159, +0.091 and +0.044 ns        compact-full3
Standard-cell power, full load and idle    35.25 mW and 2.11 mW (5.97 %)       ``make idle-power``, typical
Largest insertion delay                    1.825 ns (slow), SRAM 1.372 ns      ``make insertion-delay``
Static IR drop                             1.12 mV (0.094 %)                   compact-full3
Port buffers, longest port wire            93, 99.0 um                         pw10's tree stage, ``make port-wires``
=========================================  ==================================  ==============================

11 Power recovery of the compact derivative
===========================================

Release 1.3's derivative draws 44.92 mW of standard-cell power at full load
(run rel5), 2.0 % more than the 120 MHz revision's 44.06 mW with the same
workload, corner and check. The target of release 1.4 is at most 40.4 mW at
120 MHz, 10 % below 44.92 mW, with idle power at most 15 % of the new full
load and not above 5.19 mW. The base, the 120 MHz revision and the 130 MHz
grade keep their layouts. The derivative keeps its RTL, outline, macro
arrangement, pins and their order. Every figure in this section comes from
the power runs of rel5 (``power-load-compact``, ``power-idle-compact``,
``eco1-power-load`` and ``eco1-power-idle``), broken down by
``scripts/power_breakdown.py``.

11.1 Where the power goes
-------------------------

The table gives each group of standard cells at full load and idle, typical
corner, in mW. The clock network runs from the clock pins to the registers'
clock pins, and its figure equals the sign-off report's clock power.

=================================  ===============  =============  =============  ============
Group                              Cells 120 / cmp  120 MHz load   Derivative     Derivative
                                                                   load           idle
=================================  ===============  =============  =============  ============
Clock root and tree buffers        1,039 / 931      8.419          9.125          2.014
Clock gates                        12 / 12          0.044          0.045          0.021
Registers                          5,064 / 5,064    22.368         22.405         3.132
Combinational logic                39,629 / 39,819  9.921          9.853          0.012
Timing-repair cells                7,918 / 7,771    3.148          3.274          0.007
Hold buffers                       459 / 470        0.021          0.056          0.001
Port buffers and port cells        326 / 336        0.137          0.165          0.000
Total                                               44.059         44.923         5.188
=================================  ===============  =============  =============  ============

Registers take half of the power, and 19.4 of their 20.8 mW of internal
power is clock edges: the power table charges a clocked register whose
inputs and output are still 43.0 fJ a cycle, 5.16 uW at 120 MHz. At full
load 1,296 registers have an output that never toggles (834 of them clocked
every cycle) and 537 more toggle in under 1 % of cycles. 3,280 registers
load through an enable, and their clock runs in every cycle in which their
unit's gate is open. The units' figures at full load are u_window 8.97,
the lanes 6.20 and 5.81, u_pileup 5.06, u_output 3.95, u_input 1.47,
u_cal 1.44 and its banks 0.41 to 0.44 each, u_regs 0.66, u_axi 0.25 and
the clock network 9.17.

Section 5 plans register-level gates from the slot-phase enables, but the
base's synthesis inferred one gate for four bits. Its log names 1,629 bits
whose enable is late or untimed, and synthesis runs with single units
enabled show the cause: the reset ports' path exceptions (a bound of one
period and no hold check, section 3.2) reach every register with a clear
through its clear-to-output arc, and an enable that lies on a path under an
exception keeps its multiplexer. Synthesis of the same RTL and constraints
at 8.333 ns without these two exceptions meets its clock and gates 3,134
bits behind 441 gates, 36 of them keeping a multiplexer beside the gate. It
leaves 35 bits in small sets and 51 late bits without a gate, and has 6,240
fewer cells, with the standard cells' area 6.0 % lower (644,482 against
605,998 um2, buffers aside). The figures of this section are the power
table's, as the power check judges them. The table charges a held register
43.0 fJ a cycle, about twice the kit's clock-pin energy with data equal to
the output (21.8 fJ), so the physical saving of a gate may be about half of
what the check shows.

11.2 Cause of the derivative's 2.0 %
------------------------------------

The derivative's extra 0.865 mW at full load is 0.707 mW in its clock tree,
0.126 mW in timing repair, 0.035 mW in hold buffers and 0.028 mW in port
buffers, against 0.031 mW less in registers and logic. Its wires are 13.5 pF
shorter, which lowers switching power by 0.45 mW.

The tree builder kept the derivative's tree to buffers (931 buffers, no
inverter), while the 120 MHz revision's tree has 540 buffers and 499
inverters. The derivative's tree holds 225 buf_8 and 40 buf_16 against 56
and 26, so its internal power is 1.255 mW higher and its switching power
0.511 mW lower. A buf_16 draws about 18 uW of internal power at the clock
rate, an inv_16 about 5.5 uW. Timing repair in the derivative sized up more
buffers (80 at drive 8 and 19 at drive 16, against 30 and 3). Its 87 port
buffers (sg13g2_buf_4) and 11 more hold buffers are small figures.

11.3 Levers and estimates
-------------------------

Each lever is judged on its own causes, and each change's saving is measured
with ``make idle-power LAYOUT=compact``.

1. Register-level gates in the derivative's own synthesis, its first and
   largest lever. The derivative is synthesized from the same RTL in its own
   build folder, at 8.333 ns, with the reset ports timed as ordinary inputs
   and the same gate settings as the base (sg13g2_slgcp_1, 4 to 8 bits
   behind a gate). The base's netlist stays as it is. The calibration
   banks' registers keep their multiplexers, so that each bank channel
   keeps one gate level (section 5), and so do the coefficient and counter
   registers, whose own gates the workload never opens. The enable duties
   of release 1.3's full-load activity are one cycle in three in the
   window, one in nine for the pile-up engine's context registers, one in
   six for the input queue and one in 33 for the output unit's 726 result
   bits. By these duties the gated registers save 9.1 mW of clock edges
   (u_output 3.78, u_window 2.35, u_pileup 1.16, u_input 0.97, u_cal
   without its banks about 0.6, u_regs and u_axi about 0.2). The gates
   clocked at full load draw about 0.64 mW and their output nets about
   0.30 mW, a gated register's data pin now sees every change of its next
   value, and the tree's sinks fall from 14.9 pF of clock pins to about
   8 pF, which saves about 1.5 mW of tree power. The estimate is 6 to
   9 mW.
2. The clock tree's cells. The tree builder keeps to one buffer family
   unless the cells are named. Most of the derivative's 1.255 mW of extra
   tree internal power comes from its drive mix (its buf_8 and buf_16 draw
   4.42 mW against 1.72 mW in the 120 MHz revision), not from polarity. A
   named list of smaller drives would recover up to 1.2 mW at the release
   1.3 tree's size and about half of that after lever 1. It is tried only if
   lever 1 leaves the target short, and is judged by sign-off's clock
   checks and the insertion-delay script.
3. The repair margin. The derivative repairs setup to 0.1 ns over its
   estimate and ends +0.336 ns at sign-off. A margin taken from the router's
   correlation with sign-off (run r17, within 5 ps on a routed database)
   lowers the up-sized repair cells; their share above drive 2 is about
   0.3 mW, so the estimate is 0.1 to 0.3 mW. The correlation of run r17 is
   on a routed database, while the margins act on estimates before routing,
   and lever 1 adds repair on the endpoints of section 11.4, so this lever
   is judged only on lever 1's layout, from its own correlation.
4. A post-route recovery stage that sizes cells down where their slack
   stays above a margin from correlation, and routes the touched nets again.
   Drive-2 and larger repair and logic cells draw about 1.2 mW, so about
   0.3 mW is in reach. It runs only if levers 1 to 3 leave the target short.
5. Port buffers (0.063 mW) and hold buffers (0.056 mW) are left as they are.

11.4 Checks on each change
--------------------------

The gates move the enable logic's endpoints from register inputs to gate
inputs. The tree clocks a gate earlier than its registers by the gate and
the buffer that the tree builder puts behind it, about 0.32 ns at the slow
corner. Placement repairs on ideal clocks, where that lead does not show,
so the repair after the tree takes these endpoints. In release 1.3's
timing, 1,846 setup endpoints are launched by registers that the new
netlist gates and captured by ungated ones (least +0.578 ns), and they lose
about 0.34 ns. At the fast corner 86 hold endpoints captured by gated
registers are under 0.15 ns, 37 of them from ``s_axi_wdata``, and gain hold
repair. The insertion delay rises by the gate and its buffer on gated
branches, against 3.0 ns, and the bank channels keep one gate level. Every gate's test enable is tied to ``scan_en`` by
the flow, so the scan chains shift through gated registers. Idle power falls
with lever 1, because the input unit's and the calibration store's enabled
registers (2.1 mW idle) are then gated too, to about 2.9 mW. The
floorplan's utilization falls with the cell area, to about 63.7 %, and the
floorplan check holds the derivative's own netlist to that figure, with the
outline of section 10.1 unchanged. The equivalence proof of the placed
netlist reads the derivative's own synthesis hints. The four-state reset
check runs on the synthesized netlist before the first layout. The first
layout stops at global route, whose overflow must not end above 2 tracks;
above that, the placement density and routability settings of section 10.3
are set again from the new placement's congestion map before detailed
routing. The derivative's rows of the sign-off record are written again
from its whole run.

11.5 Later RTL work
-------------------

The lanes' pipeline registers (597 bits, 4.55 mW at full load) load in every
cycle, also in slots without a pixel, because their RTL has no enable. An
enable from each stage's valid bit would let synthesis gate them. With two
of three slots busy this is estimated at 1.5 mW, and more with operand
isolation of the multipliers in empty slots. It is listed for a later RTL
change, not made here.

11.6 Results
------------

Lever 1 met the target alone, so levers 2 to 4 were not tried. The
derivative's synthesis at 8.333 ns gates 2,202 bits behind 297 gates, with
the banks' and the coefficient and counter registers left out (43,646 cells
with the 11 macros). The first layout with it overflowed global routing by
308 tracks at the west mouth of the passage below the stack, where line 2's
capture registers stood along the macro's pins; a 30 % cap on the passage's
cells keeps them west of it. The tree builder hung the AXI4-Lite front end's
five gates on the port's net beside its four first buffers, which the flow
now splits between two buffers ahead of the delay buffers. The figures
below come from run pw10 and its whole run compact-full3 (SIGNOFF PASS).

=========================================  ==================  ==================
Figure                                     Release 1.3 (rel5)  pw10
=========================================  ==================  ==================
Standard-cell power, full load             44.92 mW            35.25 mW (-21.5 %)
Standard-cell power, idle                  5.19 mW, 11.55 %    2.11 mW, 5.97 %
Registers, clock tree, clock gates (mW)    22.41, 9.13, 0.05   15.75, 6.30, 1.15
Setup and hold (fast) slack                +0.336, +0.039 ns   +0.610, +0.044 ns
Insertion delay, slow corner               2.008 ns            1.825 ns
Cells placed, cell area                    56,820, 803,863     52,901, 776,922
Global-route overflow                      2 tracks            2 tracks
=========================================  ==================  ==================

The saving is 9.68 mW, of which registers give 6.65 mW, the clock tree
2.82 mW, timing repair 0.96 mW and logic 0.33 mW, against 1.10 mW for the
gates. The lanes, whose registers have no enable, are unchanged, so the RTL
change of section 11.5 is the next lever.

12 Cal1k derivative
===================

The cal1k derivative is the same function, ports, interface timing, model
and testbench as the base, with the calibration store in four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, one for each bank, in place of
the eight 512x64 macros. The eight macros' strips block Metal1 to Metal4 and
both open global-route overflow rows of the earlier layouts lie at them. One
1024x64 macro (784.48 x 336.46 um) holds a bank's CAL and AIR words where
two 512x64 macros stood 2 x 191.34 um tall with a channel between them, so
the block needs seven macros and a smaller die. The derivative is laid out
afresh and signed off directly at 120 MHz (``clk`` 8.333 ns, ``clk_axi``
16.667 ns) with the compact derivative's recipe: its own synthesis with
register-level clock gates, the reset ports timed as inputs in synthesis
only, the 120 MHz revision's constraints, the base's pin order and port
buffers after the tree. Its limits are the specification's for the
derivative, its sign-off configuration is ``signoff/pcp_cal1k.toml`` (run
name ``pcp-cal1k``) and the flow builds it with ``LAYOUT=cal1k``.

The store is selected by the file list. The derivative's design file
``rtl/cal1k/design.json`` lists the base's sources with ``rtl/cal1k/pcp_cal.sv``
and ``rtl/cal1k/pcp_sram_1024x64.sv`` in place of ``rtl/pcp_cal.sv`` and
``rtl/pcp_sram_512x64.sv``. The new ``pcp_cal`` has the base's ports, so
``pcp_top`` and every other source are unchanged and the base's netlist and
the four released layouts are not touched.

12.1 Calibration store
----------------------

Each bank's macro holds the bank's CAL words in its lower half and its AIR
words in its upper half. The word formats are those of "Langeland-PCP
interface", and the host map is unchanged.

==================  ===========================  ==============================
Macro address bit   Pipeline read                Host access
==================  ===========================  ==============================
A[9]                0 for CAL, 1 for AIR         address bit 14 (AIR window)
A[8:0]              pixel p[8:0]                 address bits 11:3 (p[8:0])
Bank                pixel p[10:9]                address bits 13:12 (p[10:9])
==================  ===========================  ==============================

A bank has one set of launch registers (``A_MEN``, ``A_WEN``, ``A_REN``,
10 address bits, 32 data bits written to both halves of the word and
8 byte enables that form the 64-bit mask) behind the bank's clock gate, as
in the base, and 64 capture registers at the macro's ``A_DOUT`` pins, 256
in all. ``A_MEN`` is high only in the cycle of an access and only for the
addressed macro. Host writes honour the byte strobes through the bit mask.

12.2 Request phases
-------------------

A bank's macro takes at most one access a cycle and at most three a slot.
The pipeline's reads are requested in fixed phases of the slot, listed below
in cycles from the start S of the slot that fills the incoming pixel
(section 4.1). A read's phase is its request phase, the value of the slot's
phase counter in the cycle of the request (``dt_req``, ``ga_req`` or the
store's ``air_req_q``), as in the RTL. The gains read is the base's, and the
air read follows it one cycle later, since the same single-port macro now
holds both words.

===============  ==============  ==============  ================  =====================
Read             Request         ``A_MEN``       Capture register  Result
===============  ==============  ==============  ================  =====================
Dead time        S + 1, ph. 1    S + 2           S + 4             ``dt_tau`` S + 5
Gains (CAL)      S + 20, ph. 2   S + 21          S + 23            ``ga_gain`` S + 24
Air (AIR)        S + 21, ph. 0   S + 22          S + 24            ``ga_air`` S + 24
===============  ==============  ==============  ================  =====================

Every request drives ``A_MEN`` in the next cycle, so the three reads of a
slot, requested in three different phases, open the macro in three
different cycles, whatever banks they address, and never meet. The
dead-time read belongs to the pixel entering in this slot and the gains and
air reads to the centre 65 pixels behind, mostly in the same bank. The
gains read is requested in phase 2 because the pile-up engine's latency is
fixed at 13 cycles (S + 18 is phase 0) and the window waits for the first
phase after the step that is not the dead-time read's (section 4.5). All
units act in fixed phases of the grid, so these phases hold for every slot:
the first and last pixels of a view, the drain steps of a short view or of a
view followed at once by the next, which share slots of the next view's
row 0, and the first slot after a reset, when the phase counter restarts at
0 with the grid. The window's rule alone would also
allow a gains request in phase 0, whose air read would then be requested
in phase 1 with the dead-time read, so the plan rests on the engine's fixed
depth, which puts its step in phase 0.

The results keep the base's latencies (4 cycles from the request), which the
window's centre register needs: with the air word one cycle later, the
lanes' second issue cycle would meet the next centre. The gains word passes
to ``ga_gain_o`` on the edge before ``ga_valid``, as in the base. The air
word is captured one cycle after the gains word, so in the cycle of
``ga_valid`` it passes from its capture register straight to ``ga_air_o``,
and a 64-bit register holds it from the next edge until the next gains read.
The lanes take the air words in the two issue cycles that start with
``ga_valid`` (group 0 from the capture register, group 1 from the holding
register). The dead-time read of the next slot reaches the same capture
register at S + 25 at the earliest, after the air word has been taken.

Three assertions in the store check the plan in every testbench run: one
access per macro per cycle, no dead-time or gains request in the cycle
after a gains request, and no host request while a pipeline read is
requested or its air read is due.

12.3 Host port
--------------

Host accesses keep the base's rule: ``u_regs`` starts one only while
``RUN`` = 0 and ``BUSY`` = 0, with the same AXI4-Lite map and byte strobes.
A gains or air read belongs to a pixel whose result holds a credit until it
is taken on the line-integral interface, so ``BUSY`` is high from the slot's
fill until after both reads. A dead-time read of a slot that yields no result
holds no credit, and the input unit's busy flag covers it from the request
to ``dt_valid``. ``RUN`` changes only by a CTRL write through the same
request sequence as the host's accesses, so no host access can meet a
pipeline read at its edge. The assertion ``host_alone`` checks the rule in
every testbench run. The host-rule test (``make host-rule-test``) brings
accepted host accesses to the first cycle that the busy flag allows after a
short and a full view, and a bounded proof (``make host-rule-proof``) finds
no dead-time, gains or air read in the cycle of a host request or the three
after it, to a depth of 120 cycles. Both fail with the busy flag cut.

12.4 Outline
------------

The outline is sized from 65 % starting utilization at 1.5:1 from the
derivative's own synthesized netlist (run cal1k-s1) with the base's
core-to-die margins.

==============================  =====================================
Item                            Value
==============================  =====================================
Standard cells, buffers aside   0.599057 mm2
Macros                          1.207252 mm2 (4 x 263,946 + 3 x 50,489 um2)
Core (um)                       2,041.92 x 1,364.58
Die (um)                        2,082.24 x 1,409.94
Die area                        2,935,833 um2 (at most 2,960,000)
Band between the bank rows      691.66 um
Openings between the banks      472.96 um wide
==============================  =====================================

The core is sqrt(1.806309 / 0.65 x 1.5) = 2,041.7 um wide, rounded up to the
0.48 um site, and 2,041.92 / 1.5 = 1,361.28 um high, rounded up to 361 rows
of 3.78 um, which gives 64.83 % utilization at the floorplan. The margins of
20.16 um (west and east) and 22.68 um (south and north) hold the power ring.
The die is 24,167 um2 under the specification's goal. The outline follows
the netlist, and stays under the goal for up to 3.2 % more standard-cell
area (19,190 um2), beyond which the core would grow to 2,052.96 x
1,372.14 um and the die to 2,967,224 um2. The floorplan check holds the die
area to the goal.

12.5 Macro arrangement and pins
-------------------------------

Each bank's macro stands in a corner of the core, flush with two core edges,
with its pins facing the band between the two rows of banks: R0 in the north
row (banks 0 and 1), MX in the south row (banks 2 and 3), in the base's
order. A strip 60 um deep in front of each macro's pins holds the bank's
launch and capture registers, the tie cells of its 143 BIST inputs and the
escapes of its 350 signal pins, with its cell density capped at 50 %. The bank's cells are held in it during
global placement. The line-buffer stack is the compact derivative's
(section 10.2) and stands in the band under the east bank column, so that
the band west of it and both openings form one region for the input unit,
the pile-up engine, the window's logic, the lanes and the register bank. The
window channel opens to the west. The channel's mouth, the macro corners
that stand free of the core edges, and the channel carry the compact
derivative's density caps.

The stack does not stand against the east core edge, as in the compact
derivative, but 80 um from it, and its west face lies on an edge of the
global router's 7.2 um gcells. The output unit's cells stand above and below
the stack, next to their pins, and the nets between the two groups pass the
stack's east end. Against the edge they had only the core margin, and global
routing overflowed there by 519 tracks (run cal1k-2). The window channel's
lower edge lies on a gcell edge as in the compact derivative.

The ports keep the base's edges and order, read from the base's floorplan.
The line integrals take the east edge above and below the stack, and none
stand beside it or at the window channel's end, where their wires crowded
the gap and the channel (runs cal1k-1 and cal1k-3). A macro within 50 um of
an edge therefore cuts that edge's pin intervals, and an interval under
100 um takes no pins. The frozen check holds the ports' names, edges and
order to the base's final DEF, as for the compact derivative. Port buffers
and the 210 um port-wire rule are as in section 10.4.

12.6 Power grid
---------------

The grid is the base's on the new outline (section 7.3), with Metal5 straps
over each macro that join its Metal4 supply pins to the TopMetal1 straps.
The macro grid takes the layout's macros from its LEF files. The 1024x64
macros draw more per read, but the standard cells draw about the same as
the compact derivative's, so the drop is expected near its 1.12 mV
(0.09 %), against the limit of 3 %.

12.7 Read capture and hold
--------------------------

The read capture is this layout's critical path. The 1024x64 macro's
clock-to-output is 7.27 ns at the slow corner at the table's smallest entry
(6.42 ns for the 512x64), 7.31 ns with the slew and load of a capture
register at the pin, and 7.67 ns with the 5 % late derate. The capture
register (``sg13g2_sdfrbpq_1`` or ``_2``) needs 0.33 to 0.35 ns of setup at
the slews seen, and the clock's setup uncertainty is 0.25 ns, so with the
macro and its capture registers clocked together the read keeps only about
+0.08 ns. The read data reach the capture registers with no cell between:
the flow keeps the 256 ``A_DOUT`` nets from repair, which had put a buffer
of 0.15 to 0.19 ns on each of them in the first trials, as it did in the
released layouts.

The capture registers are therefore clocked later than their macro. The
macro's ``A_CLK`` has a branch of its own, one buffer behind the bank's
clock gate, while the gate's 82 other sinks (64 capture and 18 launch
registers) lie three to five buffer levels behind it under the kit's
fan-out limit of 8, about 0.5 ns later at the slow corner. After the tree,
``flow/read_capture_skew.tcl`` times each bank's read capture at the slow
corner and adds a buffer level on the capture registers' leaf nets while it
keeps less than 0.3 ns, up to four levels, after which the flow stops. The
skew is timed by sign-off at every corner with OCV. The later clock costs
the paths from the capture registers to the bank multiplexers and the
lanes, which have several nanoseconds in hand, and it helps hold at the
capture registers, whose data change no earlier than the macro's fastest
read (2.54 ns at the fast corner with the early derate).

The address and control launch from registers on the same gated branch as
the capture registers, so they launch about 0.5 ns after the macro's clock
and keep about 6 ns of setup into the macro. Hold into the macro's inputs
is largest at the slow corner (1.05 to 1.22 ns on ``A_DIN`` and ``A_BM``,
0.85 to 1.38 ns on ``A_ADDR``, against 0.34 to 0.64 ns at the fast corner),
so the delay cells are sized there, and the later launch lowers their
count. Four 1024x64 macros have 141 timed inputs each and the line buffers
137, 975 in all against the compact derivative's 1,531.

12.8 Estimates
--------------

The plan's estimates are listed below with the figures that they are taken
from. The standard cells' power follows from the compact derivative's,
with 245 fewer registers in the store (673 against 918) and fewer capture
registers clocked at each bank access. The store makes three reads a slot,
120 million a second at full load, which cost 11.02 mW at 91.8 pJ against
8.27 mW at 68.9 pJ in the compact derivative. The power check gives the
macros a figure of its own, 2.53 mW in all for the compact derivative, of
which 0.44 mW for the eight 512x64 macros, so the check's figure is given
beside the read energy and is expected to rise more than the read energy
does, since one macro now carries all three reads of a bank.

=========================================  =======================  ==================================
Figure                                     Estimate                 From
=========================================  =======================  ==================================
Synthesized cells (without macros)         43,391                   run cal1k-s1
Placed cells                               about 52,000             compact-full3's 52,901 less repairs
Standard-cell area, placed                 about 760,000 um2        compact-full3's 776,922 um2
Read capture slack, slow corner            +0.3 to +0.6 ns          section 12.7, with the tree's skew
Wire length                                about 3.2 m              compact-full3's 3.42 m, shorter die
Standard-cell power, full load             about 35.0 mW            compact-full3's 35.25 mW
Standard-cell power, idle                  about 2.1 mW (6 %)       compact-full3's 2.11 mW
Calibration macros, read energy            11.02 mW (+2.75 mW)      reads a slot, typical Liberty
Macros in the power check                  above 2.53 mW            compact-full3's power check
=========================================  =======================  ==================================

12.9 Checks
-----------

The derivative passes the same checks as the compact derivative: the
locked testbench on its RTL, its synthesized netlist and its routed
netlist, with the throughput goal of 6,144 cycles a view; coverage and
mutants of its own sources; the four-state reset check; scan shift through
eight chains on its routed netlist; its placed netlist proved against its
RTL and its routed netlist against its placed netlist; the floorplan check,
the insertion-delay, idle-power and port-wire checks; and sign-off with
``--release``. The store's unit testbench, the host-rule test and its bounded
proof come on top.

12.10 Figures from runs
-----------------------

The derivative's figures are listed below with the runs that made them. The
layout is that of run cal1k-13 (``runs/cal1k_layout.rst``), which the whole
runs cal1k-full3 and cal1k-full4 judged.

=========================================  ==================================  ==============================
Figure                                     Value                               Run
=========================================  ==================================  ==============================
Die, core, utilization at the floorplan    2,082.24 x 1,409.94 um, 2,041.92    cal1k-13, ``make check-floorplan``
                                           x 1,364.58 um, 64.83 %
Placed utilization, cells, cell area       69.98 %, 50,819, 742,783 um2        cal1k-full4
Global-route overflow                      none                                cal1k-13
Wire length                                2,930,785 um                        cal1k-full4
Setup slack at 120 MHz, slow corner        +0.559 ns                           cal1k-full4
Read capture slack, slow corner            +0.634 ns (bank 0)                  ``make read-capture-timing``
Hold slack, slow, typical and fast         +0.103, +0.077 and +0.039 ns        cal1k-full4
Standard-cell power, full load and idle    35.21 mW and 2.13 mW (6.05 %)       ``make idle-power``, typical
Macros' power, full load                   2.91 mW                             cal1k-full4's power check
Largest insertion delay                    1.876 ns (slow)                     ``make insertion-delay``
Static IR drop                             1.40 mV (0.116 %)                   cal1k-full4
Port buffers, longest port wire            76, 99.1 um                         cal1k-13's tree stage, ``make port-wires``
=========================================  ==================================  ==============================

13 Bad-pixel revision
=====================

The eco120b revision marks dead and noisy pixels in the results. Bit 10 of
the CAL word becomes the flag ``bad``, and a flagged centre pixel gives
0xFFFF in all four bins without counting in ``LSAT_COUNT`` ("Langeland-PCP
interface", sections 4.2 and 5.4). Reconstruction then interpolates the
pixel, and the saturation statistic that dose monitoring reads no longer
mixes masked pixels with saturated ones. The revision is made as a
functional ECO on the 120 MHz revision's round 1, its released and shipping
layout, so that everything but the change stays where it was signed off. It
runs at 120 MHz with the 120 MHz revision's constraints, its sign-off
configuration is ``signoff/pcp_eco120b.toml`` (run name ``pcp-eco120b``)
on the specification's limits, and ``make eco ECO_REVISION=eco120b`` builds
it.

The revision's RTL is selected by its design file ``rtl/eco120b/design.json``,
which lists ``rtl/eco120b/pcp_cal.sv``, ``pcp_lane.sv`` and ``pcp_top.sv`` in
place of the base's. The base's sources, their synthesized netlist and the
five released layouts are not touched. The same RTL through the base's
synthesis gives the revision's synthesized netlist (48,346 cells, 5,073
flip-flops, against 48,226 and 5,064), which sign-off's equivalence check
compares with the changed layout. The layout itself is not synthesized
again.

13.1 Function
-------------

The flag is taken where the gains already are. The gains read of the centre
pixel reads the whole CAL word into the bank's capture registers, and the
store's gains output register takes bits 63:16 of the addressed bank. One
more register takes bit 10 with the same bank select and the same enable,
and the flag then follows the gains through the lane, one register for
each of the lane's stages. The registers are listed below.

==================================  ===============  ================================  ======================================
Register                            Unit             Clock                             Next state
==================================  ===============  ================================  ======================================
``u_cal.ga_bad_o``                  Store            ``clk``, as ``ga_gain_o``         Bit 10 of the addressed bank's capture
                                                                                       register in the gains read's result
                                                                                       cycle, else held
``g_lane[i].u_lane.sum_bad``        Lane i           Lane's gated clock                ``ga_bad_o``
``g_lane[i].u_lane.count_bad``      Lane i           Lane's gated clock                ``sum_bad``
``g_lane[i].u_lane.scaled_bad``     Lane i           Lane's gated clock                ``count_bad``
``g_lane[i].u_lane.log_bad``        Lane i           Lane's gated clock                ``scaled_bad``
==================================  ===============  ================================  ======================================

Two existing registers of each lane change their next state.
``log_zero`` becomes the zero test of the scaled count or ``scaled_bad``,
so a flagged pixel takes the result 0xFFFF of a zero count, and
``out_lsat`` is cleared when ``log_bad`` is set, so that result is not a
saturation. Nothing else changes. The window, the pile-up engine and the
output unit are untouched, so a flagged pixel's counts still enter its
neighbours' windows and its pile-up passes still count. The lanes take the
gains straight from the store's output register, which holds them until
the next gains read, and the flag is held there in the same way for both
groups of bins. The CAL word is stored and read back as before.

``ID`` is not changed, so the block cannot tell the revisions apart by a
register ("Langeland-PCP interface", section 7.1).

13.2 Netlist change
-------------------

The change is written by hand from the RTL difference, as the smallest edit
of the routed netlist, and proved against the revision's RTL (section
13.6). The cells are listed below. Each flip-flop is the kit's scan flop
``sg13g2_sdfrbpq_1``, named as synthesis names the register.

=========================  =================  =======  ==========================================================
Function                   Cell               Count    Connections
=========================  =================  =======  ==========================================================
Flag registers             sdfrbpq_1          9        ``ga_bad_o`` and four stages in each of two lanes
Bank select, banks 0, 1    a22oi_1            1        Bit 10 of banks 0 and 1 with the decoded selects of bit
                                                       16's select
Bank select, banks 2, 3    a22oi_1            1        The same for banks 2 and 3
Enable                     a21oi_1, a21o_1    2        Hold or load, as the gains register's bit 16
``log_zero`` input         or2_1              2        Old next state or ``scaled_bad``
``out_lsat`` input         nor2b_1            2        Old next state and not ``log_bad``
=========================  =================  =======  ==========================================================

These are 17 cells. The kit's fan-out limit of 8 loads binds every net
that the change joins, and many nets at the twins are full, so a few cells
come on top (section 13.3): a buffer or inverter where a signal has no net
with room near the new gate, a tie cell where no tie-high net with room lies
near, and a leaf inverter where a gated clock has no leaf with room. About
23 cells in all are 0.04 % of round 1's 56,863 placed cells, against a
budget of 1 % (568 cells). Fillers are not counted. The flag registers'
reset pins, which the RTL leaves unused as it does for the gains pipeline,
are tied high. Each bank's bit 10 is taken from the existing net that
carries it to the host read multiplexer, near that multiplexer, so that no
new wire crosses the die from a bank. The two
``log_zero`` and two ``out_lsat`` input nets are cut at the register and
joined to the new gate. Timing repair, if it is needed, is the post-route
stage's, inside the same budget.

13.3 Placement, clock and scan
------------------------------

Each new cell has a twin in round 1. The flag registers' twins are
``ga_gain_o[0]`` and ``sum_gain[0]``, ``count_gain[0]``, ``scaled_air[0]`` and
``log_zero`` of the same lane. The store's gates have bit 16's gates of the
gains register as twins, and the gates before ``log_zero`` and ``out_lsat``
have those registers. A new cell is placed at its twin. The post-route stage
then legalizes the new cells into free sites with every other cell locked,
and the stage's report gives each new cell's distance from its twin. The
stage removes all fillers first and fills the core again after, and the DEF
comparison shows that fillers changed only in the free runs that new cells
took. Round 1's placed utilization is
55.97 % (release 1.5's run of the 120 MHz revision), and every twin has 22
to 78 um of free row within 10 um, against the 16.8 um of a scan flop.

Every net that the change joins must keep at most 8 loads, so each
connection takes the nearest net of the same signal and polarity with at
most 7 loads. A signal from a buffer tree (the selects, the hold input, a
bank's bit 10) may take any net of its tree with the same polarity, and
where none with room lies within 150 um of the new gate, an inverter is
added on the nearest net of the other polarity with room. The reset pins
take the nearest tie-high net with room within 30 um, else a new tie cell
beside the register.

A new flip-flop's clock pin joins the twin's clock leaf, or the nearest leaf
of the same clock with room within 100 um. The lanes' registers take their
lane's gated clock and ``ga_bad_o`` the ungated ``clk`` tree. Lane 1's gated
clock has no leaf with room near the twins, so where a clock has none, one
leaf inverter of the siblings' kind is added beside the new registers,
driven from the nearest net of the level above with room. That is the only
change to the clock tree: no clock gate, tree buffer or leaf driver moves,
and the frozen check lists the added leaf by name. The scan-enable pin joins
the nearest scan-enable net with room.

A new flip-flop enters a scan chain just ahead of an existing flip-flop of
the ``clk`` domain within 60 um, taking that flip-flop's scan input and
driving it in turn. Among those, the one in the shortest chain is taken, so
that the change keeps the chains as even as the flip-flops near the twins
allow. Only chains 5 and 6 pass within 60 um of the twins, so the ``clk``
chains spread over 5 flops after the change, against 1 before. The chains'
lengths before and after the change are listed below from the change's run
(section 13.7), and the scan shift checks them on the routed netlist.

========  ======  ======  ======  ======  ======  ======  ======  ======  =======
Chain     0       1       2       3       4       5       6       7       Total
========  ======  ======  ======  ======  ======  ======  ======  ======  =======
Round 1   99      709     709     709     710     709     709     710     5,064
eco120b   99      709     709     709     710     713     714     710     5,073
========  ======  ======  ======  ======  ======  ======  ======  ======  =======

13.4 Routing
------------

Only the nets whose pins changed are routed again, with the router's
incremental global and detailed routes. The overflow of a whole global route
of the edited layout is recorded before the detailed route, the router's
antenna check runs after it, and sign-off's antenna check covers the new
nets. The power grid, the macros, the pins,
the clock gates and the clock tree's buffers stay. The router may still
move wires of untouched nets next to the new ones, and the layer comparison
of section 13.6 shows how far.

13.5 Timing
-----------

The new paths copy existing ones. The flag's bank select is bit 16's
select with the bank's read data taken from the host read multiplexer's
nets, and the lane stages are flip-flop to flip-flop on one gated clock,
like ``count_gain``. The gates before ``log_zero`` and ``out_lsat`` add one
stage each to paths that end in the lane's last two stages. Round 1's worst
setup slack at 120 MHz is +0.352 ns and its worst hold slack +0.054 ns at
the fast corner, so the change must stay clear of the lanes' worst paths.
The stage reports the worst paths through the new cells and overall, and
any miss is repaired by the post-route stage's timing repair.

13.6 Checks
-----------

The revision is signed off with ``--release`` at 120 MHz on its own
configuration, whose frozen check holds round 1's ports, pins, pin order,
outline, placement (the fillers and new cells aside) and clock tree (the new
sinks aside), and the power grid above Metal5 wire for wire. Beside it:

- the change list by name (cells added, nets cut and joined) and a
  comparison of the DEF with round 1's, every component off the list in
  the same place and orientation and every special net unchanged;
- the GDS compared with round 1's layer by layer;
- sign-off's ``equiv`` and ``rtl`` checks against the revision's RTL, the
  first seen to fail on a copy with the flag taken from bit 11;
- the changed netlist with the flag registers cut out, their loads tied to
  0 and their chain links closed, proved equal to round 1's routed netlist
  register by register with the scan inputs free, so that the closed links
  are compared too, and seen to fail with a difference (not an undecided
  result) on a copy with one existing gate changed;
- the kit's extra DRC rules on the revision's GDS (``signoff/pcp_drc.toml``),
  with no marker;
- the locked testbench on the revision's RTL and routed netlist with the
  revision's case sets, a directed test of the flag, coverage and mutants;
- scan shift with the new chain lengths, the four-state reset check,
  insertion delay at every sink, idle power and port wires.

13.7 Figures from runs
----------------------

The revision's figures are listed below with the runs that made them. The
layout is that of ECO run e3 (``runs/eco120b_round1.rst``), which the whole
runs eco120b-1-full and eco120b-full2 judged.

=========================================  ==================================  ==============================
Figure                                     Value                               Run
=========================================  ==================================  ==============================
Cells added, resized, moved                21, 0, 0 (0.037 % of 56,863)        eco120b-full2, frozen check
Flip-flops, scan chains                    5,073 in chains of 99, 709, 709,    e3, ``make eco-scan-shift``
                                           709, 710, 713, 714 and 710
Global-route overflow of the changed nets  none                                e3
Setup slack at 120 MHz, slow corner        +0.376 ns                           eco120b-full2
Hold slack, slow, typical and fast         +0.221, +0.124 and +0.054 ns        eco120b-full2
Worst setup and hold through new cells     +1.429 ns, +0.173 ns                ``make eco-flag-paths``
Largest insertion delay (new sinks)        2.014 ns (1.886 to 1.964 ns)        ``make eco-insertion-delay``
Standard-cell power, full load and idle    44.12 mW and 5.41 mW (12.26 %)      ``make eco-idle-power``, typical
Static IR drop                             1.067 mV (0.089 %)                  eco120b-full2
Longest port wire                          204.9 um                            ``make eco-port-wires``
=========================================  ==================================  ==============================

Round 1's full load was 44.06 mW on the workload case. The revision's
workload run takes the case ``flagged_workload``, whose 88 flagged pixels
hold their results at 0xFFFF, so the two figures come from different
stimulus.

14 Spare cells
==============

The bad-pixel revision eco120b is the shipping layout, and like every
released layout it carries no spare cells, so any change to it after its
base layers are made needs a new mask set. The eco120s revision adds
designed spare cells to eco120b's routed layout and changes nothing else,
so that a later fix can be made in the metal and via layers alone. Its
function, RTL, synthesized netlist and constraints are eco120b's. Its
sign-off configuration is ``signoff/pcp_eco120s.toml`` (run name
``pcp-eco120s``), and ``make eco ECO_REVISION=eco120s`` builds it. The plan
below knows no particular change. It is derived from the four ECO records
of the project (``runs/eco_rounds.rst``, ``runs/eco120b_round1.rst``).

14.1 What earlier changes needed
--------------------------------

Each earlier change is listed below with the cells that a metal-only version
of it would have needed.

======================================  ==========================================  ===========================================
Change                                  Cells it used                               Lesson for the spares
======================================  ==========================================  ===========================================
120 MHz revision, round 1               77 buffers on port wires over 210 um        Buffers of some strength at the die's
                                                                                    edges, not only in the dense logic
130 MHz grade, round 1                  98 cells sized up, 36 moved                 Sizing is no metal-only change; a
                                                                                    stronger gate or a buffer beside a
                                                                                    path must stand in, near the lanes
                                                                                    and the window
Bad-pixel revision, round 1             9 scan flip-flops, a22oi, a21oi, a21o,      Flip-flops with reset are the largest
                                        or2, nor2b, 3 tie cells, 1 clock inverter   need; small and-or gates; a clock
                                                                                    leaf where the nearest leaves are full
That record's spare-cell mix            17 logic cells and 1 clock cell within      Spares within about 15 um of each change
                                        about 15 um of five places                  point are ideal; every spare flip-flop
                                                                                    needs a leaf with a free sink
Review row F2 of that change            One leaf inverter for lane 1                The kit's fan-out limit of 8 leaves many
                                                                                    leaves full, so a group needs its own
                                                                                    leaf cell
======================================  ==========================================  ===========================================

14.2 Group
----------

The spares come in groups, and every spare is named
``spare_<group>_<kind>_<index>`` (``spare_07_sdff_1``), so that a check or a
change can find it by name. A full group holds the cells listed below, 17
logic and clock cells and 6 tie cells. The mix covers the inversions and
two-level and-or functions that the earlier changes needed, a multiplexer
and an exclusive-or for a changed select or comparison, a buffer and a delay
cell for a long wire or a hold miss, two scan flip-flops with reset, and a
clock inverter and a clock buffer of the strength of most leaves of the tree
(675 of the base layout's 777 leaf drivers are ``buf_4`` or ``inv_4``). The
tree has both kinds: its leaves are buffers below the window's and the
banks' gates and on the ungated ``clk``, and inverters below the other gates
(design review, row M1).

==========================  =====  ==================================================
Cell                        Count  Use
==========================  =====  ==================================================
``sg13g2_inv_1``            2      Inversion
``sg13g2_nand2_1``          2      And-or logic, clear terms
``sg13g2_nor2_1``           2      And-or logic; with one input left on its tie, an
                                   inverter
``sg13g2_a21oi_1``          1      Set-clear next state, enables
``sg13g2_a22oi_1``          1      Two-way select
``sg13g2_mux2_1``           1      Select; with one input left on its tie, an and
``sg13g2_xor2_1``           1      Comparison, polarity
``sg13g2_buf_2``            1      Long wire
``sg13g2_dlygate4sd3_1``    1      Hold repair
``sg13g2_sdfrbpq_1``        2      Register with reset and scan
``sg13g2_inv_4``            1      Clock leaf in an inverter tree
``sg13g2_buf_4``            1      Clock leaf in a buffer tree
``sg13g2_tielo``            5      Ties of the inputs, at most 8 each
``sg13g2_tiehi``            1      Reset pins of the two flip-flops
==========================  =====  ==================================================

A fringe group serves the edges and channels, where earlier changes were
port buffers: one ``sdfrbpq_1``, one ``buf_2``, one ``inv_1``, one
``nand2_1``, one ``nor2_1`` and one ``a21oi_1``, with two ``tielo`` and one
``tiehi``, 9 cells.

Every input of a spare is tied. The tie cells are shared within a group, and
each tie net keeps at most 8 loads, the kit's fan-out limit. The logic
cells' inputs and the flip-flops' data, scan input, scan enable and clock
go to ``tielo``, and the flip-flops' reset pins to ``tiehi``, so a spare
flip-flop is out of reset and its clock is held low. Every spare output is
left open. A change then cuts a spare input from its tie net and joins it
to a live net. Some cells serve as simpler functions with one input left on
its tie: ``mux2_1`` with ``A0`` on ``tielo`` is ``S`` and ``A1``, and
``nor2_1`` with ``B`` on ``tielo`` is an inverter of ``A``. A ``nand2_1``
used as an inverter takes the group's ``tiehi`` on ``B``.

14.3 Clock and scan of a spare flip-flop
-----------------------------------------

A spare flip-flop's clock pin is tied low, not clocked. A clocked spare
would need a free sink on a leaf near it, which many leaves lack (review row
F2 of section 13), and joining the tree at eco120s would change the tree
that sign-off judged at eco120b. It would also cost power in every cycle:
by the kit's typical Liberty the ``sdfrbpq_1`` clock pin takes about
21 fJ of internal energy and 4 fJ for its 2.9 fF a cycle, so the 78 spare
flip-flops of section 14.4 would draw about 0.23 mW at 120 MHz even when
idle, 4.3 % of eco120b's idle 5.41 mW, before the leaves that drive them,
against nothing when tied. When a change uses a spare flip-flop, its clock pin is joined by
metal to the nearest leaf net of the wanted clock with a free sink. Where
none has room, the group's clock cell becomes a new leaf: in a buffer tree
its ``buf_4``, and in an inverter tree its ``inv_4``, with its input joined
to a net of the level above with room for one more load, so the new leaf
has the polarity of its siblings. A fringe group's flip-flop takes a leaf
with a free sink, or in a buffer tree its ``buf_2`` as the leaf.

A spare flip-flop is in no scan chain at eco120s, and its scan input and
scan enable are tied low. A change that uses it joins its scan enable to the
nearest scan-enable net with room and puts it into a chain by metal, ahead
of a flip-flop of the same clock nearby: that flip-flop's scan input net is
cut there and joined to the spare's scan input, and the spare's output
drives the flip-flop's scan input. The reset pin goes from ``tiehi`` to
the unit's reset net where the register has a reset, and stays on
``tiehi`` where it has none.

14.4 Number and placement of groups
-----------------------------------

The pitch of the groups is set by the delay of the wire from a change point
to its group and back. At the slow corner a wire adds about 0.173 fF/um (the
flow's wire model), and by the kit's slow Liberty a ``nand2_1`` or
``inv_1`` slows by about 5.1 ps/fF of load, a ``nor2_1``, ``a21oi_1``,
``a22oi_1`` or ``xor2_1`` by about 9.1 ps/fF and the ``buf_2`` by 2.35 ps/fF.
Each 100 um of wire then costs about 90 ps behind a nand or an inverter,
about 160 ps behind an and-or gate and about 40 ps behind the ``buf_2``. A
spare that lies more than 100 um from its loads therefore drives them
through the group's ``buf_2``. The 120 MHz revision's worst setup slack is
+0.352 ns, in the lanes, and its port wires were buffered above 210 um. The
groups therefore follow the logic: most stand where the cells are dense,
so that a change point there has a full group within about 120 um on
average, and fringe groups bring every standard cell within 250 um of a
group. A detour of 250 um each way costs about 0.45 ns behind a nand and up
to 0.8 ns behind an and-or gate, so the fringe groups serve the channels and
ports, whose paths have ns to spare, and a change on a path with less slack
takes its cells from a full group.

The groups are placed by the stage from eco120b's layout, as below.

- Full groups: 28 centres from a weighted k-means of the standard cells'
  positions (Manhattan distance, fixed seed), so the lanes, the window, the
  register bank and the store's output, which hold most cells, get most
  groups.
- Fringe groups: while any standard cell lies farther than 250 um from
  every centre, a fringe group goes to the mean position of the cells
  beyond 250 um within 250 um of the farthest one.
- Each spare is placed at its group's centre and legalized into free sites
  (eco120b's fillers and empty sites) with every other cell locked, so no
  existing cell moves. The macros' halos and the power grid are left as
  they are, and a centre over a macro is legalized into the nearest rows.

On the base's layout this gives 28 full and about 21 fringe groups, about
840 cells (1.5 % of eco120b's 56,884 placed cells, against 2 %) and about
11,400 um2 (1.4 % of its standard-cell area). eco120b's placed utilization
is 56 %, so the rows near every centre have free runs for a group. The
stage's run gives the exact figures (section 14.7).

14.5 Stage and checks
---------------------

``make eco ECO_REVISION=eco120s`` runs one round of the post-route stage on
eco120b's routed database (DEF ``baba81ef...``). It removes the fillers,
places the spares, routes only the tie nets with the router's incremental
global and detailed routes, with the global route's overflow recorded
before the detailed route, and fills the core again. No existing cell is
moved or resized, and no other net is routed again. Macros, pins, the power
grid, the clock gates and the clock tree stay, and at most 2 % of eco120b's
56,884 placed cells are added, counted by name.

The revision is signed off with ``--release`` at 120 MHz against eco120b's
RTL and netlist, with the targets of the 120 MHz revision. Beside sign-off:

- the DEF against eco120b's by the change list, every other component in
  place and every special net unchanged;
- the GDS against eco120b's layer by layer;
- a structural check that every spare output drives nothing and every
  spare input is on a tie net, seen to fail on a copy with one spare's
  output joined to a live net;
- the routed netlist with its spares and their tie cells removed, proved
  equal to eco120b's routed netlist, and seen to fail on a copy with one
  gate changed;
- the kit's extra DRC rules (``signoff/pcp_drc.toml``) on the revision's
  GDS, with no marker, since the groups bring abutments that the layout did
  not have;
- a picture of the groups over the die (``make spare-map``), a table of the
  groups, and for each kind of spare the largest distance from any standard
  cell to the nearest one;
- idle power with the spares beside eco120b's on the same stimulus.

The spare flip-flops stand in no chain and have no clock, so the project's
scan-shift and insertion-delay scripts leave out the flip-flops named
``spare_*`` whose clock, data, scan input and scan enable are all on tie
nets, print their number, and still fail on any other flip-flop outside a
chain or without a clock. A spare that a change uses counts as an ordinary
flip-flop. Sign-off's equivalence checks take the unused spares as
registers with no load, and its structure check as cells whose outputs are
unread, which need no entry (design review, row M7; the whole run of the
revision shows how they end).

14.6 Metal-only round
---------------------

A change that uses the spares is made by one metal-only round, ``make eco``
with a revision whose rounds keep every cell. It starts from eco120s's routed
database (or that of a later metal-only round) and keeps every cell,
fillers included, in its place with its master. It places, sizes and fills
nothing, runs no design or timing repair and adds no tie, leaf or diode
cell. It only cuts spare pins from their tie nets and joins them, and pins
of existing cells where the change needs a new source, to live nets, and the
router routes the touched nets with its incremental global and detailed
routes. The round stops if any cell was added, removed, resized or moved,
and if the router's check or its antenna check finds a violation, since a
metal-only round cannot add a diode. A miss that the spares cannot mend
stops the round and becomes a finding against this plan.

The revision's frozen check keeps ``base_layers``, ``placement``, ports,
pins and the clock tree (the used flip-flops and clock cells named) with 0
cells added, removed, resized or moved. Its GDS comparison allows
differences on Metal1 to Metal5 and Via1 to Via4 only, in every datatype,
and holds every other layer (the cells' own layers, TopVia1, TopMetal1,
TopVia2 and TopMetal2) and every cell placement equal. It is seen to fail
on a copy with one filler swapped. The kit's extra DRC rules run on the
round's GDS as well.

14.7 Figures from runs
----------------------

The revision's figures are listed below with the runs that made them. The
layout is that of stage run s1 (``runs/eco120s_round1.rst``), which the
whole run eco120s-full1 judged.

=========================================  ==================================  ==============================
Figure                                     Value                               Run
=========================================  ==================================  ==============================
Groups                                     28 full, 22 fringe                  s1
Cells added, resized, moved                814, 0, 0 (1.431 % of 56,884)       eco120s-full1, frozen check
Spare cell area                            11,503 um2 (1.44 % of 801,417 um2)  s1, ``make spare-map``
Largest distance to a spare, by kind       241 to 262 um (kinds in every       ``make spare-map``
                                           group), 503 to 516 um (full
                                           groups only)
Global-route overflow of the tie nets      none                                s1
Setup slack at 120 MHz, slow corner        +0.376 ns                           eco120s-full1
Hold slack, slow, typical and fast         +0.223, +0.126 and +0.054 ns        eco120s-full1
Largest insertion delay                    2.015 ns                            ``make eco-insertion-delay``
Standard-cell power, full load and idle    44.14 mW and 5.41 mW (12.26 %)      ``make eco-idle-power``, typical
Static IR drop                             1.068 mV (0.089 %)                  eco120s-full1
=========================================  ==================================  ==============================

eco120b's full load on the same flagged workload is 44.12 mW (rel8), so
the spares, whose inputs are tied, draw about 0.02 mW.


15 STATUS.BAD revision
======================

The eco120m revision adds ``STATUS.BAD`` ("Langeland-PCP interface", section
7.3) to the spare-cell revision eco120s by a metal-only change: it uses only
eco120s's spare cells and its wires, and every cell stays where eco120s
placed it, fillers included. It runs at 120 MHz with the constraints of the
120 MHz revision, its sign-off configuration is ``signoff/pcp_eco120m.toml``
(run name ``pcp-eco120m``), and ``make eco ECO_REVISION=eco120m`` builds it
as one metal-only round (section 14.6). Its RTL is selected by its design
file ``rtl/eco120m/design.json``, which lists ``rtl/eco120m/pcp_lane.sv``,
``pcp_top.sv`` and ``pcp_regs.sv`` in place of eco120b's and the base's. The
same RTL through the base's synthesis gives the netlist (48,165 cells, 5,076
flip-flops) that sign-off's equivalence check compares with the layout.

15.1 Function
-------------

Three registers are added, as listed below. Lane 0 carries the flag beside
its result, since both lanes take the same pixel in the same cycles, and the
register bank takes the event beside ``lsat_count_q``, so that ``BAD`` is set
in the cycle in which ``STATUS.LSAT`` would take the same results.

=============================  ===========  ==================  ============================================
Register                       Unit         Clock and reset     Next state
=============================  ===========  ==================  ============================================
``g_lane[0].u_lane.out_bad``   Lane 0       Lane's gated clock  ``log_bad``
``u_regs.bad_event_q``         Registers    ``clk``, reset 0    ``lane_out_valid[0] & out_bad``
``u_regs.status_bad_q``        Registers    ``clk``, reset 0    ``status_bad_q & ~(write to STATUS & bit 12)``
                                                                ``| bad_event_q``
=============================  ===========  ==================  ============================================

Bit 12 of a ``STATUS`` read is ``status_bad_q``. ``irq``, ``IRQ_EN`` and the
other bits are unchanged.

15.2 Netlist change
-------------------

The change is written by hand from the RTL difference as the smallest edit
of eco120s's routed netlist and is proved against the revision's RTL
(section 15.5). Each function takes the nearest unused spare of its kind to
the point that it serves, and the cells below are those that the query of
eco120s's database gave for that rule. A register bit of the read data
(``ack_rdata_o[12]``) is built in eco120s as ``nand4(..., nand2(ack_rdata_o[12],
hold))``. The nand2's input of the nand4 is cut and takes
``a22oi(select & qualifier, BAD, ack_rdata_o[12], hold)``, which is the
nand2's function with the new term, so the nand2 is left driving nothing.

=======================  ====================  ===============================================================
Function                 Spare                 Connections
=======================  ====================  ===============================================================
``out_bad``              ``spare_08_sdff_1``   D ``log_bad`` of lane 0; CLK lane 0 leaf ``clknet_leaf_40__000722_``
Event                    ``spare_08_mux2_0``   S lane 0's ``out_valid``, A1 ``out_bad``, A0 left on its tie
Event wire               ``spare_08_buf_0``    The event over about 1.3 mm to the register bank
``bad_event_q``          ``spare_05_sdff_1``   D the event; CLK ``clknet_leaf_24_clk``; reset from the core reset
``status_bad_q``         ``spare_05_sdff_0``   D the next state; CLK ``clknet_leaf_24_clk``; reset as above
Write to STATUS          ``spare_05_inv_0``    A: the inverted write to STATUS (input of ``sticky_q[3]``'s clear)
Clear of bit 12          ``spare_05_nand2_1``  The write to STATUS and ``cmd_wdata_q[12]``
Next state               ``spare_05_a21oi_0``  A1 ``status_bad_q``, A2 the inverted clear, B1 ``bad_event_q``
Next state               ``spare_05_inv_1``    The a21oi's output, to ``status_bad_q``'s D
Read select              ``spare_05_mux2_0``   A1 the STATUS select, S the read qualifier, A0 left on its tie
Read select wire         ``spare_05_buf_0``    The select over about 330 um to the read gate
Read data bit 12         ``spare_24_a22oi_0``  As above
Read data wire           ``spare_24_buf_0``    The a22oi's output over about 180 um into the nand4 of
                                               ``ack_rdata_o[12]``
=======================  ====================  ===============================================================

These are 13 spares of eco120s's 814, from three groups. Their reset pins
take the nearest net of the core reset's tree with room (``spare_08_sdff_1``
keeps its tie-high, since ``out_bad`` has no reset), and every net that the
change joins keeps at most 8 loads. The STATUS select is the net that pairs
with ``sticky_q[3]`` in the read multiplexer, and the read qualifier the net
that pairs with bit 11's read data in its hold gate; the script finds both
from those registers and stops if the netlist is not built as planned.

15.3 Clock and scan
-------------------

A spare flip-flop takes its twin's leaf if it has room, else the nearest
leaf of the same clock with room within 100 um. A leaf is a net that drives
register clock pins alone, since some nets of the tree named as leaves also
drive a buffer or a clock gate and arrive early (design review, row M10).
``out_bad`` takes lane 0's gated clock from ``clknet_leaf_40__000722_`` (7
sinks before), and both register-bank flip-flops take ``sticky_q[3]``'s leaf
``clknet_leaf_24_clk`` (6 sinks before, 8 after). No clock cell of the
spares is needed. The three flip-flops enter scan chains by metal ahead of
a flip-flop on a leaf of the same root clock within 60 um, the one in the
shortest chain: ``out_bad`` ahead of lane 0's ``log_offset[4]`` in chain 6,
``bad_event_q`` ahead of ``u_regs.lsat_count_q[2]`` in chain 3 and
``status_bad_q`` ahead of ``u_cal.host_stage_q[3]`` in chain 4. The round's
record gives each new scan link's hold slack in shift mode at the fast
corner. Scan enables come from the nearest
scan-enable net with room. The chains' lengths are listed below.

=========  ======  ======  ======  ======  ======  ======  ======  ======  =======
Chain      0       1       2       3       4       5       6       7       Total
=========  ======  ======  ======  ======  ======  ======  ======  ======  =======
eco120s    99      709     709     709     710     713     714     710     5,073
eco120m    99      709     709     710     711     713     715     710     5,076
=========  ======  ======  ======  ======  ======  ======  ======  ======  =======

15.4 Routing and timing
-----------------------

The round is metal-only (section 14.6): the touched nets are routed again
by the router's incremental global and detailed routes, no cell or filler
moves, and the round stops on any router or antenna violation. The new
paths are register to register at 8.333 ns. The longest is the event from
lane 0's output to ``bad_event_q``, about 1.44 mm behind the ``buf_2``. Section
14.4's load figures give about 0.6 ns for it, and the wire's own resistance
adds about 0.4 ns, so about 2.0 ns in all against about 5 ns of slack, with
a slew near 1 ns against the kit's limit of 2.5 ns. The read select and the
a22oi's output each cross their distance behind a ``buf_2``, as section 14.4
asks beyond 100 um. ``status_bad_q`` drives the a22oi over about 350 um
from its own output, since the register drives nothing else far away. If timing needs repair, it is done with spares only, and a miss that
the spares cannot mend stops the round as a finding against section 14.

15.5 Checks
-----------

The revision is signed off with ``--release`` at 120 MHz. Its frozen check
keeps eco120s's base layers, placement, ports, pins, outline and clock tree
(the three flip-flops named as new sinks), and a goal holds the cells added,
removed, resized or moved at 0. Beside it:

- the DEF against eco120s's, every component identical and every special
  net unchanged, and seen to fail on a copy with one cell moved;
- the GDS against eco120s's in the metal-only mode, seen to fail on a copy
  with one filler swapped;
- sign-off's ``equiv`` and ``rtl`` against the revision's RTL, seen to fail
  on a copy that sets ``BAD`` from ``LSAT``'s event;
- the netlist with ``status_bad_q``'s output tied to 0 and the three
  flip-flops cut out, proved equal to eco120s's with the same three spares
  removed, and seen to fail on a copy with one gate changed;
- the kit's extra DRC rules on the revision's GDS;
- the locked testbench with eco120b's case sets, gatesim at 8.333 ns, the
  directed tests of the flag and of ``STATUS.BAD``, coverage, and the
  mutants of the new lines (``tests/mutants/bad_status.toml``);
- scan shift with the chains above, the four-state reset check, insertion
  delay at every sink, idle power, port wires and the picture of the spares
  used (``make spare-map``);
- the worst setup and hold paths through each used spare, on sign-off's
  parasitics of the revision, and the hand-off views of the revision with
  their agreement within 10 ps.

15.6 Figures from runs
----------------------

The revision's figures are listed below with the runs that made them. The
layout is that of metal-only round m1 (``runs/eco120m_round1.rst``), which
the whole run eco120m-full1 judged.

=========================================  ==================================  ==============================
Figure                                     Value                               Run
=========================================  ==================================  ==============================
Cells added, removed, resized, moved       0, 0, 0, 0                          eco120m-full1, frozen check
Spares used, nets routed                   13, 44                              m1
Flip-flops, scan chains                    5,076 in chains of 99, 709, 709,    m1, ``make eco-scan-shift``
                                           710, 711, 713, 715 and 710
Global-route overflow of the changed nets  none                                m1
Setup slack at 120 MHz, slow corner        +0.377 ns                           eco120m-full1
Hold slack, slow, typical and fast         +0.223, +0.126 and +0.054 ns        eco120m-full1
Worst setup and hold through used spares   +3.046 ns, +0.184 ns                ``make eco-flag-paths``
New scan links, hold in shift mode, fast   +0.158 to +0.285 ns                 eco120m-full1
Largest insertion delay                    2.015 ns                            ``make eco-insertion-delay``
Standard-cell power, full load and idle    44.16 mW and 5.42 mW (12.28 %)      ``make eco-idle-power``, typical
Static IR drop                             1.069 mV (0.089 %)                  eco120m-full1
=========================================  ==================================  ==============================

