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
rel5   aa5db54   release 1.3       +0.703 (2)   0          +0.054 (2)      3           0      799,608     signoff_release5.rst
eq1    160dd71   equivalence (7)   --           --         --              --          --     --          equivalence_chain.rst
=====  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================

(1) After the clock tree; global routing failed. (2) Sign-off extraction;
at 120 MHz +0.524 ns for r11 and r14, and +0.284 ns for r16. (3) Markers of the
kit's DRC deck; the router's checker found none. (4) The router's timing of
r16's routed database on sign-off's parasitics, one corner a session. (5)
Sign-off extraction at 120 MHz, whole run eco1-full on round 1 of the 120 MHz
revision, made by the post-route stage on rel2's base database. (6) Sign-off
extraction at 130 MHz, whole runs eco130-0-full (the 120 MHz revision's
round 1, unchanged) and eco130-1-full (round 1 of the 130 MHz grade, 98
cells sized). (7) No layout was built: the routed netlists of rel5's four
layouts were proved against their placed netlists and each ECO round against
the layout that it was made from, on copies of rel5's databases. The
trials r18.1 to r18.17, which reached global route only, are listed in their
record; the whole run full4 on r18's layout is recorded in
``signoff_full4.rst``. rel1 is ``make signoff`` from a clean checkout, both
revisions, and rel2 the same for release 1.0 with ``make handoff`` after it
and the agreement of the hand-off views with the block, and rel3 the same for
release 1.1, whose 120 MHz revision is round 1 (+0.352 ns at 120 MHz, 800,726
um2), and rel4 the same for release 1.2, with all three revisions, the 130 MHz
grade on its round 1 (+0.014 ns at 130 MHz, 801,000 um2), and rel5 the same
for release 1.3, with the compact derivative as well (its row is in the
second table); the rounds of the
120 MHz revision and of the grade are in ``eco_rounds.rst``, and the kit's
extra DRC rules on r18's layout in ``drc_extra_r18.rst``, on the 120 MHz
round 1's in ``drc_extra_eco1.rst`` and on the grade's round 1 in
``drc_extra_eco130.rst``. Run r0 to r14 figures are
from the layout flow's folders of those runs; r15 and r16 are the layouts of
the whole sign-off runs full2 and full3 (full3 passed). The first whole run,
full1, was made on the layout of r14 and is recorded in
``signoff_full1.rst``. Runs r0 to r14 were made with the flow's settings as
they stood before commit 9aa5962, which holds the settings of r11 and r14.

The compact derivative (``LAYOUT=compact``) has runs of its own, listed
below. WNS and hold are at 120 MHz, the derivative's own period; area is
the standard-cell area after the clock tree, or sign-off's for the signed
layout; overflow is the flow's count at the end of its global-route stage.
Runs c2a to c12b were made from the working tree of commit 8dafbd7, whose
options they set on make's command line, and c14 and c15 from the working
tree that became commit abef1cc, which holds c14's settings. Their record is
``compact_floorplan.rst``.

=============  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================
Run            Commit    Stage reached     WNS (ns)     TNS (ns)   Hold WNS (ns)   Overflow    DRC    Area (um2)  Record
=============  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================
c1             28974f0   global route      not read     --         not read        12,697 (1)  --     804,316     compact_floorplan.rst
c2a            8dafbd7   global route      not read     --         not read        11,090 (1)  --     800,388     compact_floorplan.rst
c2b            8dafbd7   global route      not read     --         not read        9,378 (1)   --     803,730     compact_floorplan.rst
c3a            8dafbd7   global route      not read     --         not read        8,803       --     801,983     compact_floorplan.rst
c3b            8dafbd7   global route      not read     --         not read        8,686 (1)   --     802,997     compact_floorplan.rst
c4             8dafbd7   global route      +0.763 (2)   0          +0.090 (2)      9           --     795,661     compact_floorplan.rst
c5             8dafbd7   global route      not read     --         not read        12          --     798,377     compact_floorplan.rst
c6a            8dafbd7   global route      not read     --         not read        8           --     796,131     compact_floorplan.rst
c6b            8dafbd7   global route      not read     --         not read        17          --     799,559     compact_floorplan.rst
c7a            8dafbd7   global route      not read     --         not read        9           --     795,012     compact_floorplan.rst
c7c            8dafbd7   global route      not read     --         not read        2           --     794,534     compact_floorplan.rst
c8a            8dafbd7   global route      not read     --         not read        4           --     798,074     compact_floorplan.rst
c8b            8dafbd7   global route      not read     --         not read        27          --     796,844     compact_floorplan.rst
c9a            8dafbd7   global route      not read     --         not read        6           --     794,957     compact_floorplan.rst
c9b            8dafbd7   global route      not read     --         not read        6           --     793,916     compact_floorplan.rst
c10a           8dafbd7   global route      not read     --         not read        63          --     794,901     compact_floorplan.rst
c10b           8dafbd7   global route      not read     --         not read        5           --     794,163     compact_floorplan.rst
c11a           8dafbd7   GDS               +0.87 (3)    0          not read        4           0      794,163     compact_floorplan.rst
c11b           8dafbd7   global route      not read     --         not read        5           --     794,163     compact_floorplan.rst
c12b           8dafbd7   global route      not read     --         not read        9           --     801,006     compact_floorplan.rst
c13            8dafbd7   global route      not read     --         not read        10,663 (4)  --     798,604     compact_floorplan.rst
c14            abef1cc   sign-off          +0.336 (5)   0          +0.039 (5)      2           0      803,863     compact_floorplan.rst
c15            abef1cc   global route      not read     --         not read        287         --     796,343     compact_floorplan.rst
rel5           aa5db54   release 1.3       +0.336 (5)   0          +0.039 (5)      2           0      803,863     signoff_release5.rst
pw1            9cc4d69   global route      not read     --         not read        308         --     not read    compact_power.rst
pw2            9cc4d69   global route      not read     --         not read        347         --     not read    compact_power.rst
pw3            9cc4d69   global route      not read     --         not read        105         --     not read    compact_power.rst
pw4            9cc4d69   GDS               +0.447 (6)   0          +0.065 (6)      4           0      not read    compact_power.rst
pw5            9cc4d69   global route      not read     --         not read        7           --     not read    compact_power.rst
pw6            9cc4d69   global route      not read     --         not read        174         --     not read    compact_power.rst
pw7            9cc4d69   global route      not read     --         not read        25          --     not read    compact_power.rst
pw8            640ae10   GDS               not read     --         not read        1           0      not read    compact_power.rst
pw9            640ae10   global route      not read     --         not read        4           --     not read    compact_power.rst
pw10           7b77271   sign-off          +0.610 (7)   0          +0.044 (7)      2           0      776,922     compact_power.rst
rel6           985e5dc   release 1.4       +0.610 (7)   0          +0.044 (7)      2           0      776,922     signoff_release6.rst
=============  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================

(1) Global routing stopped with GRT-0116; its last count. (2) The flow's
estimate on global routes (``make stage-timing STAGE=5_1_grt``), hold at the
fast corner with the flow's 0.1 ns margin in hand. (3) The final report's
estimate. (4) With a region for the register bank, which was not
committed. (5) Sign-off extraction, whole run
compact-full2 (SIGNOFF PASS, 30 passed), with c14's layout rebuilt in the
project's ``WORK_HOME``, and whole run release-compact of rel5 (SIGNOFF PASS
with ``--release``, 31 passed) on the same DEF; hold at the fast corner.
(6) Sign-off extraction, ``--only slack,electrical,clocks`` on the routed
layout; hold at the fast corner. (7) Whole run compact-full3 (SIGNOFF PASS,
30 passed), written to ``signoff.csv``; hold at the fast corner. Runs pw1
to pw9 were made from the working trees of the commits named, with their
settings on make's command line and their own ``WORK_HOME``, and pw10 is
the derivative's layout of commit 7b77271. rel6 is ``make signoff`` and
``make handoff`` from a clean clone of release 1.4's commit, all four layouts,
whose derivative equals pw10 byte for byte (``signoff_release6.rst``).


The cal1k derivative (``LAYOUT=cal1k``) has runs of its own, listed below,
with the same columns as the compact derivative's. Runs cal1k-1 to cal1k-12
were made from the session's working tree ahead of commit 252dd6e, which
holds cal1k-13's settings (cal1k-12 in a ``WORK_HOME`` of its own), and
cal1k-s1 is the derivative's synthesis. Overflow is at the end of the
global-route stage; the first route's count is in the record,
``cal1k_layout.rst``.

=============  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================
Run            Commit    Stage reached     WNS (ns)     TNS (ns)   Hold WNS (ns)   Overflow    DRC    Area (um2)  Record
=============  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================
cal1k-s1       252dd6e   synthesis         -0.022 (1)   --         --              --          --     --          cal1k_layout.rst
cal1k-1        252dd6e   global route      +0.324 (2)   0          +0.100 (2)      1           --     not read    cal1k_layout.rst
cal1k-2        252dd6e   GDS               not read     --         not read        483         0      not read    cal1k_layout.rst
cal1k-3        252dd6e   global route      not read     --         not read        37          --     not read    cal1k_layout.rst
cal1k-4        252dd6e   global route      not read     --         not read        12          --     not read    cal1k_layout.rst
cal1k-5        252dd6e   global route      not read     --         not read        1           --     not read    cal1k_layout.rst
cal1k-6        252dd6e   global route      not read     --         not read        1           --     not read    cal1k_layout.rst
cal1k-7        252dd6e   global route      not read     --         not read        1           --     not read    cal1k_layout.rst
cal1k-8        252dd6e   global route      not read     --         not read        3           --     not read    cal1k_layout.rst
cal1k-9        252dd6e   sign-off          +0.528 (3)   0          +0.017 (3)      1           0      743,968     cal1k_layout.rst
cal1k-10       252dd6e   global route      not read     --         not read        1           --     not read    cal1k_layout.rst
cal1k-11       252dd6e   GDS               not read     --         not read        1           0      not read    cal1k_layout.rst
cal1k-12       252dd6e   global route      not read     --         not read        0           --     not read    cal1k_layout.rst
cal1k-13       252dd6e   sign-off          +0.559 (4)   0          +0.039 (4)      0           0      742,783     cal1k_layout.rst
rel7           97096cd   release 1.5       +0.559 (4)   0          +0.039 (4)      0           0      742,783     signoff_release7.rst
=============  ========  ================  ===========  =========  ==============  ==========  =====  ==========  ===========================

(1) The synthesis's estimate of the layout, on a read capture. (2) The
flow's estimate on global routes, hold at the fast corner with the flow's
0.1 ns margin in hand. (3) Whole run cal1k-full1 (29 passed; the frozen
check could not read the base's DEF and the record had no rows). (4) Whole
runs cal1k-full3 (``--record``, SIGNOFF PASS, 30 passed) and cal1k-full4
(SIGNOFF PASS, 31 passed) on the same DEF, and the whole run
release-cal1k of rel7 (SIGNOFF PASS with ``--release``, 31 passed); hold at
the fast corner. rel7 is ``make signoff`` and ``make handoff`` from a clean
clone of release 1.5's commit, all five layouts, whose cal1k derivative
equals cal1k-13 byte for byte (``signoff_release7.rst``).

The bad-pixel revision (``ECO_REVISION=eco120b``) has ECO runs of its own,
listed below. Each is a run of the post-route stage on the 120 MHz
revision's round 1 with the edits of ``eco/eco120b/round1.tcl`` as it stood
in the session's working tree ahead of commit 861f21c, which holds e3's
scripts. Overflow is that of the incremental global route of the changed
nets.

=========  ========  ================  ===========  =========  ==============  ==========  =====  ===========  ===========================
Run        Commit    Stage reached     WNS (ns)     TNS (ns)   Hold WNS (ns)   Overflow    DRC    Cells added  Record
=========  ========  ================  ===========  =========  ==============  ==========  =====  ===========  ===========================
e1         861f21c   global route      --           --         --              not read    --     21           eco120b_round1.rst
e2         861f21c   GDS               +0.366 (1)   0          +0.054 (1)      0           0      21           eco120b_round1.rst
e3         861f21c   sign-off          +0.376 (2)   0          +0.054 (2)      0           0      21           eco120b_round1.rst
rel8       dfc962f   release 1.6       +0.376 (2)   0          +0.054 (2)      0           0      21           signoff_release8.rst
=========  ========  ================  ===========  =========  ==============  ==========  =====  ===========  ===========================

(1) The router's timer on sign-off's parasitics of round 1 with the stage's
own extraction of the changed nets. (2) Whole runs eco120b-1-full (29
passed; the frozen check's except list named the fillers and not the new
leaf inverter, and the record had no rows), eco120b-full2 (``--record``,
SIGNOFF PASS, 30 passed) and release-eco120b (SIGNOFF PASS with
``--release``, 31 passed) on the same DEF; hold at the fast corner.

The spare-cell revision (``ECO_REVISION=eco120s``) and the STATUS.BAD
revision (``ECO_REVISION=eco120m``) have runs of their own, listed below.
s1 is the post-route stage on eco120b's layout with the spares of
``eco/eco120s/round1.tcl`` (commit 15b9b45), and m1 the metal-only round on
s1's layout with the edits of ``eco/eco120m/round1.tcl`` (commit b5d14af).
The eco120m script ran twice before m1 as a query on s1's database that
wrote no layout (``runs/eco120m_round1.rst``). Overflow is that of the
incremental global route of the changed nets.

=========  ========  ================  ===========  =========  ==============  ==========  =====  ===============  ===========================
Run        Commit    Stage reached     WNS (ns)     TNS (ns)   Hold WNS (ns)   Overflow    DRC    Cells changed    Record
=========  ========  ================  ===========  =========  ==============  ==========  =====  ===============  ===========================
s1         15b9b45   sign-off          +0.376 (1)   0          +0.054 (1)      0           0      814 added        eco120s_round1.rst
m1         b5d14af   sign-off          +0.377 (2)   0          +0.054 (2)      0           0      0 (13 spares)    eco120m_round1.rst
rel9       a82edcb   release 1.7       +0.377 (2)   0          +0.054 (2)      0           0      as s1 and m1     signoff_release9.rst
=========  ========  ================  ===========  =========  ==============  ==========  =====  ===============  ===========================

(1) Whole run eco120s-full1 (``--record``, SIGNOFF PASS, 30 passed); a
first attempt was stopped after its frozen check failed on the 78 spare
flip-flops as added to the clock tree, which the configuration now lists.
(2) Whole run eco120m-full1 (``--record``, SIGNOFF PASS, 30 passed, no cell
changed) and release-eco120m of rel9 (SIGNOFF PASS with ``--release``, 31
passed) on the same DEF; rel9's release-eco120s gave SIGNOFF PASS, 31
passed, on s1's DEF. Hold at the fast corner.
