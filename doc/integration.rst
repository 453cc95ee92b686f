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

2 Clocks
========

``clk`` runs at 115 MHz in the base revision and at 120 MHz in the ECO
revision. ``s_axi_aclk`` must be ``clk`` divided by two from the same source
(57.5 MHz and 60 MHz), with each of its rising edges on a rising edge of
``clk``. The two clocks must be edge-aligned at the block's pins within
150 ps. The block has no synchronizer between the two domains, because each
crossing is timed as a synchronous path with that 150 ps included in its
uncertainty. An asynchronous or unrelated ``s_axi_aclk`` is not supported.

The AXI4-Lite ports and ``irq`` are timed against ``s_axi_aclk`` at the
boundary, which the block's SDC declares as a generated clock of ``clk``
divided by two. The block's clock insertion delay is at most 3.0 ns at every
sink, and its Liberty view gives the figure for the chip's clock balancing.

3 Resets
========

``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``clk_axi``
domain. Each port may change asynchronously, because it is sampled by a
two-flop synchronizer of its domain. In functional mode both assertion and
release take effect at the second rising edge of the domain clock after the
port changes. A reset port must be held low for at least four cycles of its
clock (``clk`` for ``rst_n``, ``s_axi_aclk`` for ``s_axi_aresetn``).

Either reset may be applied alone. ``rst_n`` alone clears the register bank,
so ``RUN`` must be written again before beats are accepted, while the
calibration SRAMs keep their contents. ``s_axi_aresetn`` alone leaves the
pipeline and the register bank running. The outcomes are listed in
"Langeland-PCP interface", section 8.4.

4 Streams
=========

The link framer must align on ``li_sof`` and must not count 2,048 results to
find the next view. ``li_sof`` marks the first result of each view, so after
a reset of the block or of the framer, and after a short view, the framer
waits for it. A short view gives one result per accepted pixel and is not
padded.

The deserializer must hold its beats while ``cnt_ready`` is low. This happens
for at most 66 slots (198 cycles) after a short view, while ``li_ready`` is
low long enough to fill the result FIFO, while ``RUN`` = 0 with no view open,
and while the ``clk`` domain is in reset.

The external delays are shares of the interface clock's period, taken from
the 120 MHz figures and kept as shares at 115 MHz. They are listed below.

==========================  ==================  ======  ==============  ==============
Interface                   Ports               Share   115 MHz (ns)    120 MHz (ns)
==========================  ==================  ======  ==============  ==============
Counts input                ``cnt_*``           39.6 %  3.44            3.30
Line-integral output        ``li_*``            45.0 %  3.91            3.75
AXI4-Lite and interrupt     ``s_axi_*``,        49.8 %  8.66            8.30
                            ``irq``
==========================  ==================  ======  ==============  ==============

The counts input assumes that the deserializer is placed next to the west
edge. The AXI4-Lite figures are shares of the ``clk_axi`` period (17.391 ns
and 16.667 ns).

5 AXI4-Lite and interrupt
=========================

The slave has a 16-bit byte address and 32-bit data and no PROT signals. It
handles one transaction at a time. Calibration accesses and coefficient
writes return SLVERR while ``RUN`` or ``BUSY`` is 1, so the host loads
calibration between scans with ``RUN`` = 0 after ``BUSY`` has fallen.
``irq`` is a level, active high, driven from a ``clk_axi`` register.

6 Scan
======

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The modes are listed below.

=======  =============  ===========  =======================================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  =======================================================
func     0              0            ``clk`` and ``s_axi_aclk`` as in section 2
shift    1              1            ``clk`` and ``s_axi_aclk`` driven by one 25 MHz tester
                                     clock
=======  =============  ===========  =======================================================

``scan_mode`` is static and must be tied or held at 0 in functional use. With
``scan_mode`` = 1 the reset ports drive the internal resets directly, so the
tester holds them high during shift. ``scan_en`` is also the test enable of
every clock gate.

7 Power
=======

The block's supply pins, VDD and VSS, are on TopMetal2. Its grid uses
TopMetal1 and TopMetal2 straps with a ring on both layers, and the macros'
array supply is tied to VDD inside the block. There are no power domains and
no power switches.

Static IR drop in the block is at most 3 % per rail, measured with the supply
fed where the chip grid meets the block's TopMetal2 pins. The drop of the chip
grid up to those pins adds to it, so the chip's budget for these rails
must leave the block its 3 %.

Idle power is kept low by clock gating. With ``RUN`` = 1, the clocks running
and no beats, standard-cell power is at most 15 % of full load.

8 Outline, pins and layers
==========================

The outline is a rectangle of about 1.5:1, near 2,400 um by 1,600 um. Its
final size is set at RTL freeze and is given in "Langeland-PCP
specification", section 7.1. Counts pins are on the west edge, line-integral
pins on the east edge, and the AXI4-Lite, interrupt, clock, reset and scan
pins on the north edge. Signals route on Metal1 to Metal5 inside the block.
The LEF view gives the pins and the routing obstructions.

9 Hand-off views
================

The build produces the views listed below for both revisions, the 115 MHz
base and the 120 MHz ECO revision.

===========  ===============================================================
View         Content
===========  ===============================================================
GDS          Layout with the SRAM macros merged
LEF          Outline, pins and obstructions
Liberty      Timing model of the block at the sign-off corners, slow and fast
Netlist      Routed gate-level netlist with scan chains
SPEF         Extracted parasitics of the routed block
SDC          Constraints of the ``func`` and ``shift`` modes
===========  ===============================================================

10 What the block does not do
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
