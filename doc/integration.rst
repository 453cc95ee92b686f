===============================
Langeland-PCP integration notes
===============================

1 Block
=======

``pcp`` is a hard block with top module ``pcp_top``. It sits between the
counter-link deserializer, which feeds the counts stream on its west edge, and
the module's link framer, which takes the line-integral stream on its east
edge. A host reaches its calibration and registers over AXI4-Lite on the north
edge. The ports and their behaviour are defined in "Langeland-PCP interface",
and the design is described in "Langeland-PCP specification".

2 Revisions
===========

The block is delivered in three revisions with the same RTL, pins, outline,
macros, power grid and clock tree, in a compact derivative with the same
RTL and pins in a smaller outline, synthesized on its own with register-level
clock gates, and in a cal1k derivative with the same function and pins,
whose calibration store is four 1024x64 macros, in a smaller outline still.
The eco120b revision adds the bad-pixel flag of the CAL word ("Langeland-PCP
interface", section 5.4) to the 120 MHz revision's layout by a functional
ECO, with the same pins, outline, macros and power grid. The 120 MHz revision is made by
timing ECO rounds on the base's routed database, and the 130 MHz speed grade
by further rounds on the 120 MHz revision's layout. In each ECO revision at
most 5 % of the base's placed standard cells are added, resized or moved,
counted against the base. The derivative is laid out afresh and signed off
directly at 120 MHz. The revisions are listed below.

==========  ================  ================  ==========================  ===========================
Revision    ``clk``           ``s_axi_aclk``    Database                    Sign-off configuration
==========  ================  ================  ==========================  ===========================
base        8.6955 ns         17.391 ns         routed base layout of run   ``signoff/pcp.toml``
            (115 MHz)         (57.5 MHz)        r18
eco120      8.333 ns          16.666 ns         last ECO round, round 1:    ``signoff/pcp_eco.toml``
            (120 MHz)         (60 MHz)          the base layout with a
                                                buffer at each long port
                                                wire
eco130      7.692 ns          15.384 ns         last round of the grade,    ``signoff/pcp_eco130.toml``
            (130 MHz)         (65 MHz)          round 1: eco120's layout
                                                with 98 cells sized
compact     8.333 ns          16.667 ns         the derivative's own        ``signoff/pcp_compact.toml``
            (120 MHz)         (60 MHz)          netlist and layout, run
                                                pw10 (``LAYOUT=compact``)
cal1k       8.333 ns          16.667 ns         the derivative's own        ``signoff/pcp_cal1k.toml``
            (120 MHz)         (60 MHz)          netlist and layout, run
                                                cal1k-13
                                                (``LAYOUT=cal1k``)
eco120b     8.333 ns          16.667 ns         eco120's layout with the    ``signoff/pcp_eco120b.toml``
            (120 MHz)         (60 MHz)          flag's 21 cells, ECO run
                                                e3 (``make eco
                                                ECO_REVISION=eco120b``)
==========  ================  ================  ==========================  ===========================

The base layout is that of run r18, with the line-buffer stack 65 um below
the band's middle and a placement density of 0.72. The base revision passed
the whole sign-off run full4 on it (SIGNOFF PASS), and is signed off by one
``make signoff`` from a clean checkout (runs rel1, rel2 and rel3), whose
whole run with ``--release`` gave SIGNOFF PASS with every own check
passing.

The eco120 revision's layout is round 1 of its ECO (runs/eco_rounds.rst):
the base's routed database with an ``sg13g2_buf_4`` at the pin of each of
the 77 signal ports whose wire to its first or last cell was longer than
210 um, and no other cell added, resized or moved (0.136 % of the base's
placed cells). It is signed off by the release run rel3, whose whole run
with ``--release`` gave SIGNOFF PASS with 31 checks passed, the frozen check
against the base DEF, the changed-cell goal, the lock and the record among
them. Round 0, the base database unchanged, could not be signed off, because
sign-off's frozen check refuses a start that equals the final layout.

The eco130 grade's layout is its round 1 (runs/eco_rounds.rst): eco120's
layout with 98 cells of the paths that missed 7.692 ns resized (92 up, 6
down), 36 of them on a site up to 11 um away, and none added. With eco120's
buffers, sign-off's frozen check counts 211 changes against the base
(0.372 %). Its setup slack at the slow corner is +0.014 ns, against
-0.289 ns on eco120's layout (runs eco130-1-full and eco130-0-full, SIGNOFF
PASS and FAIL).

The compact derivative's die is 2,187.36 x 1,477.98 um (3,232,874 um2, 20 %
below the base's), with the same pins on the same edges in the same order as
the base, spread over the derivative's regions: the counts over the band on
the west edge, the line integrals over the two passages beside the
line-buffer stack on the east edge, and the north ports over the north
opening. Its sign-off configuration's frozen check holds the ports and
their order on each edge to the base's DEF. The supply pins are on
TopMetal2. Its whole sign-off run compact-full3 gave SIGNOFF PASS with 30
checks passed: setup +0.610 ns at 120 MHz at the slow corner, hold +0.159,
+0.091 and +0.044 ns at the slow, typical and fast corners. Its views come
from its own layout and parasitics, so a chip that moves from the 120 MHz
revision to the derivative takes the derivative's views and pin positions,
with the same constraints.

The cal1k derivative's die is 2,082.24 x 1,409.94 um (2,935,833 um2), with
seven macros: a 1024x64 calibration macro in each corner and the three
line buffers in a stack 80 um from the east core edge. Its pins keep the
base's edges and order, with the line integrals above and below the stack
and none beside it, and the frozen check holds them to the base's DEF. Its
function, latencies and registers seen at the ports are the base's. Its
whole sign-off run cal1k-full4 gave SIGNOFF PASS with 31 checks passed:
setup +0.559 ns at 120 MHz at the slow corner, hold +0.103, +0.077 and
+0.039 ns at the slow, typical and fast corners.

The eco120b revision is the 120 MHz revision's layout with 21 cells added
in free sites at the gains register and the lanes (9 flip-flops, 8 gates, 3
tie cells and one leaf inverter of lane 1's gated clock), nothing else
added, resized or moved, and 60 nets routed again (runs/eco120b_round1.rst).
Its pins, pin shapes, outline, macros and power grid equal the 120 MHz
revision's, so a chip that moves to it keeps its floorplan and takes the
revision's views. Its whole run with ``--release`` gave SIGNOFF PASS with 31
checks passed: setup +0.376 ns at 120 MHz at the slow corner, hold +0.221,
+0.124 and +0.054 ns. Software cannot read the revision from ``ID``
(interface, section 7.1), so the chip must record it.

3 Clocks
========

``s_axi_aclk`` must be ``clk`` divided by two from the same source, with each
of its rising edges on a rising edge of ``clk``. The two clocks must be
edge-aligned at the block's pins within 150 ps. The block has no
synchronizer between the two domains, because each crossing is timed as a
synchronous path with that 150 ps added to its setup and hold uncertainty. An
asynchronous or unrelated ``s_axi_aclk`` is not supported.

The AXI4-Lite ports and ``irq`` are timed against ``s_axi_aclk`` at the
boundary, which the block's SDC declares as a generated clock of ``clk``
divided by two. The 120 MHz revision's constraints are the base's
``constraints/pcp_func.sdc`` with ``eco/pcp_func_120mhz.patch`` applied. They
take the ``clk`` period as 8.333 ns, so ``s_axi_aclk`` is 16.666 ns, and 3 % of
that is 0.49998 ns, just under the specification's 0.500 ns. The patch
therefore rounds each setup uncertainty up to the picosecond, which gives
0.250 ns for ``clk`` and 0.500 ns for ``clk_axi``. The crossings add the
150 ps pin skew to these (0.400 ns into ``clk``, 0.650 ns into ``clk_axi``).
The sdc check passes on them in the runs eco0-full and eco1-full. The
compact derivative takes the same constraints, and its sdc check passes in
the run compact-full3. The
eco130 grade's constraints take ``eco/pcp_func_130mhz.patch`` instead, which
sets each setup uncertainty to 3 % of its period but not below the
specification's floors of 0.250 ns and 0.500 ns. At 7.692 ns both floors
bind, so the grade's uncertainties equal eco120's (run eco130-1-full).

The block's clock insertion delay is at most 3.0 ns at every sink, SRAM
clock pins included, and its Liberty views give the figure for the chip's
clock balancing. The measured arrivals are listed below.

==========  ===========  ===========  ===========  ==================  ===================================
Revision    Slow         Typical      Fast         SRAM pins (slow)    Run
==========  ===========  ===========  ===========  ==================  ===================================
base        2.014 ns     1.284 ns     0.880 ns     1.501 ns            ``make insertion-delay`` on the
                                                                       parasitics of full4 (r18)
eco120      2.014 ns     1.284 ns     0.880 ns     1.501 ns            ``make eco-insertion-delay`` on
                                                                       the parasitics of eco1-full
                                                                       (round 1)
eco130      2.015 ns     1.284 ns     0.880 ns     1.501 ns            ``make eco-insertion-delay
                                                                       ECO_REVISION=eco130`` on the
                                                                       parasitics of eco130-1-timing
                                                                       (round 1)
compact     1.825 ns     1.148 ns     0.787 ns     1.372 ns            ``make insertion-delay
                                                                       LAYOUT=compact`` on the
                                                                       parasitics of compact-full3
cal1k       1.876 ns     1.205 ns     0.820 ns     1.285 ns            ``make insertion-delay
                                                                       LAYOUT=cal1k`` on the
                                                                       parasitics of cal1k-full4
==========  ===========  ===========  ===========  ==================  ===================================

Round 1 of eco120 adds port buffers only and touches no clock cell, and its
clock arrivals equal the base's. Round 1 of eco130 resizes seven flops
(``sg13g2_sdfrbpq_1`` to ``_2``) and no clock-tree cell; the larger clock
pins move the latest slow-corner arrival by 1 ps.

4 Resets
========

``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``clk_axi``
domain. Each port may change asynchronously, because it is sampled by a
two-flop synchronizer of its domain. In functional mode both assertion and
release take effect at the second rising edge of the domain clock after the
port changes. A reset port must be held low for at least four cycles of its
clock (``clk`` for ``rst_n``, ``s_axi_aclk`` for ``s_axi_aresetn``). The
constraints bound each reset input to one period of its clock from the pin.

Either reset may be applied alone. ``rst_n`` alone empties the pipeline with
no further output and clears the register bank, so ``RUN`` must be written
again before beats are accepted, while the calibration SRAMs keep their
contents. ``cnt_ready`` and ``li_valid`` are low while the ``clk`` domain is
in reset, and the AXI front end accepts no address. ``s_axi_aresetn`` alone
returns the AXI front end to idle, a transaction in progress gets no
response, and the pipeline and the register bank run on. The outcomes are
listed in "Langeland-PCP interface", section 8.4.

5 Streams
=========

The link framer must align on ``li_sof`` and must not count 2,048 results to
find the next view. ``li_sof`` marks the first result of each view, so after
a reset of the block or of the framer, and after a short view, the framer
waits for it. A ``rst_n`` in the middle of a view ends that view's results,
and the first result after the reset carries ``li_sof``. A short view gives
one result per accepted pixel and is not padded.

The deserializer must hold its beats while ``cnt_ready`` is low. This happens
for at most 66 slots (198 cycles) after a short view, or 132 slots (396
cycles) after a ``FLUSH`` that ends a view whose first beat still waits for
the drain before it, while ``li_ready`` is low long enough to fill the result
FIFO, while ``RUN`` = 0 with no view open, and while the ``clk`` domain is in
reset.

6 Port budgets
==============

The external delays are shares of the interface clock's period, taken from
the 120 MHz figures and kept as shares at 115 MHz. The minimum delay is 0 on
every port. The values that the SDC gives at each revision's period are
listed below. At 8.333 ns they are 3.300, 3.750 and 8.300 ns to within
0.4 ps (eco0-full, constraints as read), and at 7.692 ns 3.046, 3.461 and
7.661 ns (eco130-1-full).

==========================  ==================  ======  ==============  ==============  ==============
Interface                   Ports               Share   base (ns)       eco120 (ns)     eco130 (ns)
==========================  ==================  ======  ==============  ==============  ==============
Counts input                ``cnt_*``           39.6 %  3.443           3.300           3.046
Line-integral output        ``li_*``            45.0 %  3.913           3.750           3.461
AXI4-Lite and interrupt     ``s_axi_*``,        49.8 %  8.661           8.300           7.661
                            ``irq``
Scan ports, functional      ``scan_*``          25.0 %  2.174 (4.348)   2.083 (4.167)   1.923 (3.846)
mode
==========================  ==================  ======  ==============  ==============  ==============

The AXI4-Lite figures are shares of the ``clk_axi`` period, and so is the
scan figure in parentheses, which applies to chain 0 (``scan_in[0]``,
``scan_out[0]``). The counts input assumes that the deserializer is placed
next to the west edge. Budgets count from the mean clock arrival at the
block's port registers, which is 1.857 ns for ``clk`` and 1.864 ns for
``clk_axi`` at the slow corner in every revision (full4, eco1-full,
eco130-1-full). The
chip must therefore balance its clock tree to the block's insertion delay,
which the Liberty views give.

The port paths with the least setup slack are listed below for every
revision (slow corner, runs full4, eco1-full and eco130-1-full, round 1 of
each ECO revision). Every
port path meets its budget. Against round 0 (run eco0-full), round 1's
port buffers cost ``cnt_sof``, ``li_ready`` and ``cnt_ready`` 0.105, 0.129
and 0.158 ns of slack; ``li_data[36]``, also buffered, now has the least
slack of the outputs. The timing reports keep the worst path at each
endpoint, so an input's figure is taken from the registers where its path is
the worst one.

==========================  ==============================  ===========  ===========  ===========
Port                        Register                        base (ns)    eco120 (ns)  eco130 (ns)
==========================  ==============================  ===========  ===========  ===========
``cnt_sof`` (input)         ``u_input.early_count_q[7]``    +1.521       +1.207       +0.820
``li_data[36]`` (output)    ``u_output.read_ptr_q[0]``      +1.612       +1.255       +0.902
``li_data[18]`` (output)    ``u_output.read_ptr_q[0]``      +1.547       +1.359       +1.006
``li_ready`` (input)        ``u_output.read_ptr_q[3]``      +1.940       +1.623       +1.270
``cnt_ready`` (output)      ``u_regs.run_q``                +2.058       +1.692       +1.305
``s_axi_rdata[12]``         ``u_axi.s_axi_rdata[12]``       +7.529       +7.187       +6.543
(output)
==========================  ==============================  ===========  ===========  ===========

7 AXI4-Lite and interrupt
=========================

The slave has a 16-bit byte address and 32-bit data and no PROT signals. It
handles one transaction at a time. Calibration accesses and coefficient
writes return SLVERR while ``RUN`` or ``BUSY`` is 1, so the host loads
calibration between scans with ``RUN`` = 0 after ``BUSY`` has fallen.
``irq`` is a level, active high, driven from a ``clk_axi`` register.

8 Scan
======

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chain 0 shifts the ``clk_axi`` domain (99 flip-flops) and
chains 1 to 7 the ``clk`` domain (709 or 710 flip-flops, and in the eco120b
revision 713 in chain 5 and 714 in chain 6, so a pattern there takes 714
shift cycles). The modes are listed below.

=======  =============  ===========  =======================================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  =======================================================
func     0              0            ``clk`` and ``s_axi_aclk`` as in section 2
shift    1              1            ``clk`` and ``s_axi_aclk`` driven by one 25 MHz tester
                                     clock, in every revision
=======  =============  ===========  =======================================================

``scan_mode`` is static and must be tied or held at 0 in functional use. With
``scan_mode`` = 1 the reset ports drive the internal resets directly, so the
tester holds them high during shift. ``scan_en`` is also the test enable of
every clock gate.

9 Outline, pins and layers
==========================

The die is 2,440.32 x 1,648.08 um and the core 2,400.00 x 1,602.72 um, in
every revision. Signals route on Metal1 to Metal5 inside the block, and
Metal1 to Metal4 are blocked over the SRAM macros. The pins are placed by
interface as listed below (pin centres from the die's lower left corner, in
the base layout of run r18, which the ECO keeps).

===========================================  ======  =========  ===================
Ports                                        Edge    Layer      Span (um)
===========================================  ======  =========  ===================
``cnt_*`` (51)                               west    Metal3     y 516.2 to 580.0
``li_*`` (67)                                east    Metal3     y 550.6 to 900.9
``s_axi_*`` (116, ``s_axi_aclk`` and         north   Metal2     x 815.5 to 1,622.9
``s_axi_aresetn`` included), ``irq``,
``clk``, ``rst_n``, ``scan_*`` (18)
VDD, VSS                                     top     TopMetal2
===========================================  ======  =========  ===================

The south edge has no pins. The LEF view gives the exact pin shapes and the
routing obstructions.

10 Power
========

The block's supply pins, VDD and VSS, are on TopMetal2. Its grid uses
TopMetal1 and TopMetal2 straps with a ring on both layers, and the macros'
array supply is tied to VDD inside the block. There are no power domains and
no power switches.

Static IR drop in the block is at most 3 % per rail, measured with the supply
fed where the chip grid meets the block's TopMetal2 pins. The drop of the chip
grid up to those pins adds to it, so the chip's budget for these rails
must leave the block its 3 %.

Idle power is kept low by clock gating. With ``RUN`` = 1, the clocks running
and no beats, standard-cell power is at most 15 % of full load. The figures
are taken at the typical corner (1.20 V, 25 C) on the testbench's workload run
at each revision's period, full load being continuous views with ``li_ready``
high. They are listed below.

==========  ===========  =========  ========  ================  ===================  ==========================
Revision    Window       Total      SRAMs     Standard cells    Static IR drop       Run
                                    (est.)
==========  ===========  =========  ========  ================  ===================  ==========================
base        full load    44.60 mW   2.42 mW   42.18 mW          1.005 mV (0.084 %)   r18-power-load, full4
base        idle         5.18 mW    0.00 mW   5.18 mW (12.3 %)                       r18-power-idle
eco120      full load    46.59 mW   2.53 mW   44.06 mW          1.048 mV (0.087 %)   eco1-power-load, eco1-full
eco120      idle         5.41 mW    0.00 mW   5.40 mW (12.3 %)                       eco1-power-idle
eco130      full load    50.49 mW   2.74 mW   47.75 mW          1.136 mV (0.095 %)   eco130-1-power-load,
                                                                                     eco130-1-full
eco130      idle         5.86 mW    0.00 mW   5.85 mW (12.3 %)                       eco130-1-power-idle
compact     full load    37.77 mW   2.53 mW   35.25 mW          1.124 mV (0.094 %)   compact-power-load,
                                                                                     compact-full3
compact     idle         2.11 mW    0.00 mW   2.11 mW (6.0 %)                        compact-power-idle
cal1k       full load    38.13 mW   2.91 mW   35.21 mW          1.396 mV (0.116 %)   power-load-cal1k,
                                                                                     cal1k-full4
cal1k       idle         2.13 mW    0.00 mW   2.13 mW (6.1 %)                        power-idle-cal1k
==========  ===========  =========  ========  ================  ===================  ==========================

The base's power windows were measured by ``make idle-power`` on the layout
of r18, and its IR drop by the whole run full4, whose power check gives the
same full-load total. The eco120 power windows were measured by ``make
eco-idle-power`` on round 1, and its IR drop by the whole run eco1-full on the
same layout, and the eco130 figures likewise on the grade's round 1. The
compact derivative's were measured by ``make idle-power LAYOUT=compact`` on
its layout of run pw10, and its IR drop by the whole run compact-full3. The
drop is the worse of the two rails (VDD in the revisions, VSS in the
derivative). In the three revisions the energy of the full-load window is
the same (4.77 uJ), so power rises with the clock. The derivative, whose
own synthesis gates 2,202 register bits, draws 8.81 mW (20.0 %) less
standard-cell power at full load than the 120 MHz revision with the same
workload, and 3.29 mW less when idle. The cal1k derivative's were measured
by ``make idle-power LAYOUT=cal1k`` on its layout of run cal1k-13, and its IR
drop (VDD) by the whole run cal1k-full4. Its four 1024x64 macros draw
0.206 mW each in the power check against 0.110 mW for a CAL and AIR pair,
a figure that stays well under the macros' read energy (11.0 mW for the
calibration reads at full load, runs/cal1k_layout.rst).

11 Hand-off views
=================

``make handoff`` builds the views of every revision, each in
``build/pcp/handoff/REVISION/`` (``base``, ``eco120``, ``eco130``,
``eco120b``), and the
derivatives' in ``build/pcp-compact/handoff/compact/`` and
``build/pcp-cal1k/handoff/cal1k/``; ``make handoff-views REVISION=NAME``
builds one of them (with ``LAYOUT=NAME`` for a derivative). An ECO revision's views come from the database of its
last round, with its functional constraints at its period (8.333 or
7.692 ns), and the derivative's from its own layout at 8.333 ns. The views
are listed below.

===========  ===============================================================
View         Content
===========  ===============================================================
GDS          Layout with the SRAM macros merged
LEF          Outline, pins and obstructions
Liberty      Timing model of the block at three corners, each written in a
             session with that corner's libraries alone
Netlist      Routed gate-level netlist with scan chains
SPEF         Extracted parasitics of the routed block, one file a corner
SDC          Constraints of the ``func`` and ``shift`` modes
===========  ===============================================================

The corners of the timing models are listed below. The Liberty library name
carries the revision and the corner (for example ``pcp_top_eco120_slow_1p08V_125C``).

===================  ==========  ============  ===========================================
Corner               Voltage     Temperature   Libraries
===================  ==========  ============  ===========================================
slow_1p08V_125C      1.08 V      125 C         standard cells and SRAMs at the same corner
typ_1p20V_25C        1.20 V      25 C          standard cells and SRAMs at the same corner
fast_1p32V_m40C      1.32 V      -40 C         standard cells at -40 C, SRAMs at -55 C,
                                               the kit's nearest SRAM corner
===================  ==========  ============  ===========================================

Each corner's SPEF is the one that the revision's whole sign-off run of
``make signoff`` extracted from the final layout and timed, with its
capacitance scaled to the corner as sign-off scales it (1.12 at the slow
corner, 1.0 at the typical one, 0.88 at the fast one). ``make handoff`` takes
it only if that run read the revision's DEF as it is, by its SHA-256 in the
run's report. Each Liberty view is written by the router's timer with that
SPEF read, and with each input of a gate timed alone, as sign-off's timer
times it (``tools/view_timer.tcl``).

The views' delay arcs (clock-to-output, clock tree) carry no derate. The
hand-off SDC of the ``func`` mode derates cell and net delays by 0.95 early
and 1.05 late, and the chip's timer must apply the same derates to the
block's cell: set_timing_derate without a type reaches the view's delay arcs
and leaves its setup and hold arcs as written. With that, the views agree
with the block as sign-off times it; without it, the late clock-to-output
reads about 5 % optimistic and the early one about 5 % pessimistic, which
hides hold misses at the chip.

``make handoff-agreement REVISION=NAME`` checks that. At the slow and fast
corners, sign-off's timer times the routed block on the hand-off SPEF, and
then the view alone in a wrapper, both with the hand-off ``func``
constraints (in the wrapper without the budgets' reference pins, which lie
inside the block). For the five input and five output ports with the least
setup slack, and again with the least hold slack, it lists the block's setup
time, hold time or clock-to-output beside the view's, and sign-off's own slack
of the same path. In the release run rel2 the block's slack equalled
sign-off's on every row that sign-off's table has, and 76 of the 80 compared
figures agreed within 10 ps. The four others are the setup time of
``cnt_sof``, which the views give 21 ps high at the slow corner and 13 ps
high at the fast one, in both revisions (pessimistic): its input buffer sits
at the end of a 107 fF wire, which the view stands for by a lumped pin
capacitance, so the neighbour's driver is slower into the view than into the
block's resistive wire.

The 120 MHz revision's round 1 puts a buffer at the pin of every port whose
wire is longer than 210 um, a length derived from those figures so that the
wire costs a view 5 ps at most (runs/eco_rounds.rst). On round 1, with the
SPEF of its whole run eco1-full, all 80 compared figures agree within 10 ps,
the largest being 5.2 ps (late clock-to-output of ``li_data[36]`` at the
slow corner), and ``cnt_sof``'s setup time is within 2.4 ps. The base's
views keep ``cnt_sof``'s 21 ps, because the base keeps its layout.

Release 1.1's views of the 120 MHz revision read three hold times at the
slow corner 10 to 19 ps high over every port, not only the compared rows
(``cnt_data[0]``, ``cnt_data[16]``, ``cnt_valid``; pessimistic). The router's timer had let
two inputs of a gate that carry a signal and its complement switch
together, which shortened the gate's early delay; sign-off's timer takes
each input alone. Written without that credit, the buffered inputs read 2.1
to 2.8 ps high at that corner (runs/eco_rounds.rst).

In release 1.2 (run rel4, runs/signoff_release4.rst), over every timed port
figure at the slow and fast corners, 490 a corner, the views of the 120 MHz
revision and of the 130 MHz grade are within 5.6 ps of the block. The base's
views have two figures over 10 ps, both on ``cnt_sof``: its setup time
21.2 ps high at the slow corner and 13.2 ps at the fast one (pessimistic),
and its hold time 18.7 ps low at the slow corner and 11.8 ps at the fast one
(optimistic). A chip that times ``cnt_sof`` with the base's views should add
19 ps to that port's hold requirement; the block itself has 0.62 ns of hold
slack on it at the slow corner and 0.20 ns at the fast one (rel4).

The compact derivative's 40 compared figures agree within 5.2 ps, the
largest being the late clock-to-output of ``li_data`` at the slow corner
(4.4 to 5.2 ps high), on the views built from the release run rel6, whose
figures equal those of the whole run compact-full3. The cal1k derivative's
agree within 3.7 ps (the late clock-to-output of ``li_data[57]`` at the slow
corner) on the views built from the release run rel7, whose figures equal
those of the whole run cal1k-full4. The eco120b revision's agree within
5.2 ps (the late clock-to-output of ``li_data[36]`` at the slow corner, as in
the 120 MHz revision) on views built from its whole run with ``--release``
on the layout of ECO run e3.

12 Estimates
============

The SRAM macros are described only by the kit's abstract views: LEF
(pins and obstructions), Liberty and a behavioural model. Every figure that
depends on the inside of a macro therefore rests on those views and is an
estimate. These are the SRAM read and write timing, the SRAM power in the
table of section 10 (Liberty energies) and the share of the IR drop drawn by
the macros, whose own supply grid is not modelled. The worst capture path
from ``A_DOUT`` runs from bank 1's AIR macro (``A_DOUT[62]``) to
``u_cal.g_bank[1].air_data_q[62]`` and has +1.531 ns of setup slack at 115 MHz
(full4), +1.180 ns at 120 MHz (eco0-full and eco1-full, rounds 0 and 1) and
+0.539 ns at 130 MHz (eco130-1-full), each at the slow corner. In the
cal1k derivative the 1024x64 read leaves +0.634 ns at 120 MHz (bank 0,
cal1k-full4's parasitics), because its capture registers are clocked about
0.48 ns after the macro. Hold into
``A_DIN`` has +0.221 ns at the slow corner in each of these runs. The
timing models of section 11 carry these estimates into every path that starts
or ends at a macro.

13 What the block does not do
=============================

The block does not do the following:

* generate, divide or synchronize clocks, or accept an ``s_axi_aclk`` that is
  not ``clk`` divided by two from the same source,
* pad a short view, count results for the framer or replicate edge pixels,
* buffer more than one beat at its input,
* accept bursts, exclusive accesses or more than one outstanding AXI4-Lite
  transaction,
* allow calibration to be loaded or read while ``RUN`` or ``BUSY`` is 1,
* clear or initialize the SRAMs, run their BIST or protect their contents by
  parity or ECC,
* gate power or retain pipeline state through a reset.
