===============================================
Runs r2 and r3: bank regions and legalization
===============================================

Commit 9aa5962 (flow settings as they stood in each run), slow corner.

The failing paths of r1 after ``repair_design`` were::

    g_lane[1].u_lane.centre_sum  -1397.6 ps  logic 4238  buffer 2259  wire 2360  distance 1307 um
    u_cal.g_bank[0].cal_data_q     -41.5 ps  launch 6783 (SRAM)  wire 1075  distance 1968 um

The capture registers of bank 0 stood 1,968 um from their macro, pulled to the
bank multiplexers, and the lanes were spread over 1,000 um. Run r2 added a
placement region for each bank's own cells in its channel, timing-driven
global placement, and setup repair with a 0.36 ns margin after
``repair_design``. At placement r2 reached +0.347 ns at 115 MHz and -0.005 ns
at 120 MHz, with TNS 0.

Global routing of r2 then failed with 52,075 tracks of overflow (GRT-0116).
The bank registers had left their channels during detailed placement, which
took the channels' 50 % density caps for full rows (average displacement
20.8 um, largest 379 um), and the tie nets of the SRAMs' BIST pins routed
round the macros through the die margin. In r3 the regions and density caps
are dropped before the first legalization, since they have shaped global
placement by then. Overflow fell from 52,075 to 3,473 tracks.

The clock tree of r2 reached the ``clk`` flops at 1.2 to 2.1 ns and the
``clk_axi`` flops at 0.40 ns. ``flow/cts_post.tcl`` now measures the mean
arrival of both clocks and buffers the ``clk_axi`` root until the two agree
within 0.06 ns (1.594 to -0.030 ns), then reads the SDC again and repairs.

============================  ===========  ==============
Figure                        r1           r2, r3
============================  ===========  ==============
WNS at placement, 115 MHz     -1.398 ns    +0.347 ns
WNS at placement, 120 MHz     not run      -0.005 ns
WNS after the tree, 115 MHz   not run      +0.446 ns
Hold after the tree           not run      +0.070 ns
Global-route overflow         not run      52,075 (r2), 3,473 (r3)
============================  ===========  ==============
