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
r15    c96fd3a   sign-off          +1.150 (2)   0          +0.044 (2)      18          3 (3)  804,189     signoff_full2.rst
r16    9f122fd   sign-off          +0.636 (2)   0          +0.035 (2)      674         0      804,420     signoff_full3.rst
r17    9f122fd   router timing     +0.634 (4)   0          +0.035 (4)      --          --     804,420     r17_correlation.rst
r18    8d90a7b   sign-off          +0.703 (2)   0          +0.054 (2)      3           0      799,608     r18_global_route_overflow.rst
rel1   c4594d9   release           +0.703 (2)   0          +0.054 (2)      3           0      799,608     signoff_release1.rst
rel2   e41c3a1   release 1.0       +0.703 (2)   0          +0.054 (2)      3           0      799,608     signoff_release2.rst
e1     5becc1a   ECO round 1       +0.352 (5)   0          +0.054 (5)      --          0      800,726     eco_rounds.rst
rel3   dc264e2   release 1.1       +0.703 (2)   0          +0.054 (2)      3           0      799,608     signoff_release3.rst
g0     55334f1   grade round 0     -0.289 (6)   -3.27      +0.054 (6)      --          0      800,726     eco_rounds.rst
g1     1e45e87   grade round 1     +0.014 (6)   0          +0.054 (6)      --          0      801,000     eco_rounds.rst
rel4   3b15a32   release 1.2       +0.703 (2)   0          +0.054 (2)      3           0      799,608     signoff_release4.rst
=====  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================

(1) After the clock tree; global routing failed. (2) Sign-off extraction;
at 120 MHz +0.524 ns for r11 and r14, and +0.284 ns for r16. (3) Markers of the
kit's DRC deck; the router's checker found none. (4) The router's timing of
r16's routed database on sign-off's parasitics, one corner a session. (5)
Sign-off extraction at 120 MHz, whole run eco1-full on round 1 of the 120 MHz
revision, made by the post-route stage on rel2's base database. (6) Sign-off
extraction at 130 MHz, whole runs eco130-0-full (the 120 MHz revision's
round 1, unchanged) and eco130-1-full (round 1 of the 130 MHz grade, 98
cells sized). The
trials r18.1 to r18.17, which reached global route only, are listed in their
record; the whole run full4 on r18's layout is recorded in
``signoff_full4.rst``. rel1 is ``make signoff`` from a clean checkout, both
revisions, and rel2 the same for release 1.0 with ``make handoff`` after it
and the agreement of the hand-off views with the block, and rel3 the same for
release 1.1, whose 120 MHz revision is round 1 (+0.352 ns at 120 MHz, 800,726
um2), and rel4 the same for release 1.2, with all three revisions, the 130 MHz
grade on its round 1 (+0.014 ns at 130 MHz, 801,000 um2); the rounds of the
120 MHz revision and of the grade are in ``eco_rounds.rst``, and the kit's
extra DRC rules on r18's layout in ``drc_extra_r18.rst``, on the 120 MHz
round 1's in ``drc_extra_eco1.rst`` and on the grade's round 1 in
``drc_extra_eco130.rst``. Run r0 to r14 figures are
from the layout flow's folders of those runs; r15 and r16 are the layouts of
the whole sign-off runs full2 and full3 (full3 passed). The first whole run,
full1, was made on the layout of r14 and is recorded in
``signoff_full1.rst``. Runs r0 to r14 were made with the flow's settings as
they stood before commit 9aa5962, which holds the settings of r11 and r14.
