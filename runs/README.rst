========
Runs
========

Each run of the flow that decided something is listed below, failed ones too,
with the record that gives its paths, diagnosis and fix. Timing is the slow
corner in functional mode, with scan flops, clock gates, 5 % derates and 3 %
setup uncertainty. WNS is at 115 MHz unless marked. Figures up to global
route are the flow's estimates; routed figures come from the sign-off command.
Area is standard-cell area without macros (1,352,290 um2) and fill.

=====  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================
Run    Commit    Stage reached     WNS (ns)     TNS (ns)   Hold WNS (ns)   Overflow    DRC    Area (um2)  Record
=====  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================
r0     7db5dce   placement         -4.034       -110.6     not timed       not run     --     656,003     r01_synthesis_margin.rst
r1     9aa5962   placement         -1.398       -28.5      not timed       not run     --     658,479     r01_synthesis_margin.rst
r2     9aa5962   global route      +0.446 (1)   0          +0.070          52,075      --     781,086     r02_placement_regions.rst
r3     9aa5962   global route      +0.710       0          +0.100          3,473       --     810,282     r02_placement_regions.rst
r4     9aa5962   global route      +0.564       0          +0.100          3,039       --     804,895     r10_east_end_congestion.rst
r5     9aa5962   global route      -0.815       -7.19      +0.094          15,617      --     812,721     r10_east_end_congestion.rst
r7     9aa5962   global route      +0.664       0          +0.082          5,464       --     836,252     r10_east_end_congestion.rst
r8     9aa5962   global route      +0.864       0          +0.100          3,047       --     807,063     r10_east_end_congestion.rst
r9     9aa5962   global route      +1.085       0          +0.100          99          --     803,376     r10_east_end_congestion.rst
r10    9aa5962   GDS               +1.052       0          +0.013          57          0      800,804     r10_east_end_congestion.rst
r11    9aa5962   GDS               +0.876 (2)   0          +0.038 (2)      185         0      805,283     r11_power_grid.rst
r12    9aa5962   global route      +1.103       0          +0.100          3,655       --     815,464     r10_east_end_congestion.rst
r13    9aa5962   global route      +0.867       0          +0.100          451         --     812,684     r10_east_end_congestion.rst
r14    9aa5962   GDS               +0.876 (2)   0          +0.038 (2)      185         0      805,283     r14_signoff_timing.rst
=====  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================

(1) After the clock tree; global routing failed. (2) Sign-off extraction;
+0.524 ns at 120 MHz. Runs r0 to r14 were made with the flow's settings as
they stood before commit 9aa5962, which holds the settings of r11 and r14.
