=================================================
Run r17: router timing against sign-off
=================================================

The layout of r16 (commit 9f122fd, sign-off run full3) was timed in the
router on its own database, ``6_final.odb``, and compared endpoint by endpoint
with the slack reports of full3. A DEF written from that database differs
from the ``6_final.def`` that full3 read only by the 33 routing obstructions
over the macros, which the final DEF leaves out. Each corner was timed in a
session of its own with ``constraints/pcp_func.sdc`` at 8.6955 ns, as sign-off
times it.

Cause
=====

The reading of r14, the clock 0.6 ns early and hold 0.3 ns worse, is what the
router gives when ``extract_parasitics`` runs and its SPEF is never read back.
The router hands an extraction to the timer only through ``write_spef`` and
``read_spef`` (or ``-for_timing``), so every net is then timed without wire.
On this layout 58,098 drivers were left without parasitics, the mean arrival
of ``clk`` at the slow corner read 1.267 ns against sign-off's 1.908 ns, and
hold read -0.165 ns at the fast corner against +0.035 ns. The script that r14
used was not kept, so this is the same symptom, not a replay of that run.

With the extraction read back, three differences remained:

- The stock final report writes ``6_final.spef`` with the platform's cut
  resistances, a tenth of the technology LEF's. Its nets hold a quarter of
  the resistance that sign-off extracts, and the clock reads 0.12 ns early at
  the slow corner. ``flow/extract.tcl`` already put the LEF's values back.
- Sign-off extracts the kit's one model of the rules and scales every
  capacitance to the corner, by 1.12 at the slow corner and 0.88 at the fast
  one (the capacitance unit of its SPEF). The flow wrote one nominal SPEF for
  every corner, which read setup up to 0.54 ns optimistic at the slow corner
  on paths with slow edges, and hold 22 ps optimistic at the fast corner.
- The router's extraction engine puts 0.15 to 0.4 fF more on each net than
  sign-off's, with the same rules file and cut resistances: 15 % more on nets
  under 2 fF and 0.2 % on nets over 100 fF. Net resistance agrees within
  0.6 %. Scaled to the corners, this reads hold within 3 ps at the fast
  corner, but setup up to 108 ps pessimistic at the slow corner.

The rules file was not a cause: the platform's ``rcx_patterns.rules`` is the
kit's own file that sign-off reads. Neither were the derates and the SDC,
which both timers read from the same files, nor estimates left behind by
``set_wire_rc``: ``estimate_parasitics`` ahead of ``read_spef`` gave exactly
the same slack. Two corners in one session, each SPEF read with
``read_spef -corner``, gave the same slack as sessions of one corner, within
0.1 ps. The divided clock ``clk_axi`` enters at its own port, and no latency of
``clk`` reaches it, so no corners are mixed.

Fix
===

``flow/extract.tcl`` writes a copy of its SPEF for each corner with the
capacitance scaled as sign-off scales it (``CORNER_SPEF_FILES``), and can be
sourced in a session that has the layout loaded. ``flow/correlate.tcl`` times
one corner the way sign-off does: the corner's libraries alone, the SPEF read
before and again after the SDC, clocks propagated. It stops on any loaded net
without parasitics. ``make correlate`` runs it on sign-off's SPEF and
``make correlate-own`` on the router's extraction, and both compare the 20
worst endpoints with sign-off's reports (``scripts/timing_correlation.py``,
tolerance 20 ps).

The router's own extraction stays about 0.1 ns pessimistic on setup at the
slow corner, so it is not used to judge a layout. The post-route stage
(``flow/post_route.tcl``, ``make post-route``) reads sign-off's SPEF of its
input layout for each corner, and extracts with the router only the nets that
it routes again.

The table gives the worst slack of the layout and the largest difference at
the 20 worst endpoints, for each way of timing the routed database.

============================================  ==============  ==========  =============  ==========
Parasitics in the router                      Setup (ns)      20 worst    Hold (ns)      20 worst
                                              slow corner     setup       fast corner    hold
============================================  ==============  ==========  =============  ==========
Extraction not read back                      +1.644          5,355 ps    -0.165         194 ps
Stock ``6_final.spef``, one for all corners   +0.941          616 ps      +0.017         20.0 ps
``extract.tcl`` before, one for all corners   +0.956          541 ps      +0.053         22.1 ps
``extract.tcl``, scaled to each corner        +0.611          108 ps      +0.034         2.8 ps
Global routes, two corners (stage reports)    +0.989          1,774 ps    +0.091         122 ps
Sign-off's SPEF of each corner                +0.634          5.0 ps      +0.035         0.1 ps
Sign-off (full3)                              +0.636          --          +0.035         --
============================================  ==============  ==========  =============  ==========

Output and scan ports read up to 150 ps pessimistic at the slow corner and
65 ps at the fast one, even on sign-off's SPEF. Their budgets count from the
register that lies nearest the mean clock arrival, and dozens of registers lie
within 1 ps of it, so the router takes another one than sign-off does
(``u_input.queue_q[1][13]`` against ``u_regs.coef_q[0][5]`` at the slow corner)
and the common part of the clock path, whose pessimism is removed, differs.
No port is among the 20 worst endpoints. The estimates from global routes,
on which ``flow/report_stage.tcl`` times the routed stages, read the two
worst groups of endpoints (``u_regs.ack_rdata_o`` and ``u_cal.g_bank[3]``) up
to 1.8 ns optimistic, although their worst slack lies within 0.4 ns of
sign-off's.

Correlation on sign-off's SPEF
==============================

The 20 worst endpoints of each check, from ``make correlate``, with the
difference of the router's slack from sign-off's.

Setup slack (ns) at the slow corner:

=============================================  =========  =========  ==========
Endpoint                                        Sign-off     Router  Difference
=============================================  =========  =========  ==========
``u_regs.ack_rdata_o[1]$_DFFE_PP_/D``             0.6360     0.6344     -1.6 ps
``u_cal.g_bank[3].din_q[16]$_DFFE_PP_/D``         0.7386     0.7335     -5.0 ps
``g_lane[0].u_lane.centre_sum[20]$_DFF_P_/D``     0.7670     0.7670     +0.0 ps
``g_lane[0].u_lane.centre_sum[22]$_DFF_P_/D``     0.7940     0.7940     +0.0 ps
``g_lane[0].u_lane.centre_sum[23]$_DFF_P_/D``     0.7972     0.7973     +0.0 ps
``g_lane[0].u_lane.centre_sum[24]$_DFF_P_/D``     0.8133     0.8134     +0.1 ps
``u_cal.g_bank[3].din_q[19]$_DFFE_PP_/D``         0.8213     0.8163     -5.0 ps
``u_cal.g_bank[3].din_q[18]$_DFFE_PP_/D``         0.8283     0.8233     -5.0 ps
``g_lane[0].u_lane.centre_sum[27]$_DFF_P_/D``     0.8653     0.8652     -0.1 ps
``g_lane[0].u_lane.centre_sum[18]$_DFF_P_/D``     0.8702     0.8703     +0.1 ps
``g_lane[0].u_lane.centre_sum[26]$_DFF_P_/D``     0.8877     0.8876     -0.1 ps
``g_lane[0].u_lane.centre_sum[25]$_DFF_P_/D``     0.8881     0.8880     -0.1 ps
``g_lane[0].u_lane.centre_sum[19]$_DFF_P_/D``     0.9029     0.9030     +0.1 ps
``g_lane[1].u_lane.centre_sum[21]$_DFF_P_/D``     0.9131     0.9131     +0.1 ps
``g_lane[1].u_lane.centre_sum[27]$_DFF_P_/D``     0.9157     0.9158     +0.1 ps
``g_lane[1].u_lane.edge_sum[28]$_DFF_P_/D``       0.9367     0.9369     +0.2 ps
``g_lane[0].u_lane.centre_sum[21]$_DFF_P_/D``     0.9378     0.9379     +0.1 ps
``u_cal.g_bank[3].byte_en_q[3]$_DFFE_PP_/D``      0.9461     0.9411     -5.0 ps
``u_cal.g_bank[3].byte_en_q[1]$_DFFE_PP_/D``      0.9464     0.9414     -5.0 ps
``g_lane[1].u_lane.edge_sum[21]$_DFF_P_/D``       0.9496     0.9497     +0.1 ps
=============================================  =========  =========  ==========

Hold slack (ns) at the fast corner:

=======================================  =========  =========  ==========
Endpoint                                  Sign-off     Router  Difference
=======================================  =========  =========  ==========
``u_axi.s_axi_rdata[15]$_DFFE_PP0P_/D``     0.0347     0.0346     -0.1 ps
``u_axi.s_axi_rdata[24]$_DFFE_PP0P_/D``     0.0363     0.0363     -0.1 ps
``u_axi.s_axi_rdata[2]$_DFFE_PP0P_/D``      0.0373     0.0373     +0.0 ps
``u_axi.s_axi_rdata[13]$_DFFE_PP0P_/D``     0.0389     0.0388     -0.1 ps
``u_axi.s_axi_rdata[29]$_DFFE_PP0P_/D``     0.0393     0.0393     -0.1 ps
``u_axi.s_axi_rdata[3]$_DFFE_PP0P_/D``      0.0394     0.0395     +0.1 ps
``u_axi.s_axi_rdata[10]$_DFFE_PP0P_/D``     0.0398     0.0398     +0.0 ps
``u_axi.s_axi_rdata[27]$_DFFE_PP0P_/D``     0.0404     0.0403     -0.1 ps
``u_axi.s_axi_rdata[9]$_DFFE_PP0P_/D``      0.0408     0.0407     +0.0 ps
``u_axi.s_axi_rdata[1]$_DFFE_PP0P_/D``      0.0411     0.0412     +0.1 ps
``u_axi.s_axi_rdata[17]$_DFFE_PP0P_/D``     0.0412     0.0411     -0.1 ps
``u_axi.s_axi_rdata[31]$_DFFE_PP0P_/D``     0.0419     0.0419     +0.0 ps
``u_axi.s_axi_rdata[28]$_DFFE_PP0P_/D``     0.0419     0.0419     -0.1 ps
``u_axi.s_axi_bresp[1]$_DFFE_PP0P_/D``      0.0428     0.0427     +0.0 ps
``u_axi.s_axi_rdata[26]$_DFFE_PP0P_/D``     0.0430     0.0429     -0.1 ps
``u_axi.s_axi_rresp[1]$_DFFE_PP0P_/D``      0.0434     0.0434     +0.0 ps
``u_axi.s_axi_rdata[14]$_DFFE_PP0P_/D``     0.0443     0.0443     -0.1 ps
``u_axi.s_axi_rdata[5]$_DFFE_PP0P_/D``      0.0451     0.0452     +0.1 ps
``u_axi.s_axi_rdata[16]$_DFFE_PP0P_/D``     0.0479     0.0478     -0.1 ps
``u_axi.s_axi_rdata[23]$_DFFE_PP0P_/D``     0.0498     0.0497     -0.1 ps
=======================================  =========  =========  ==========

Post-route repair of the base
=============================

The stage ran on a copy of the base's ``6_final.odb`` with sign-off's SPEF of
full3, the flow's constraints (``constraints/pcp_flow.sdc``, scan inputs free),
a hold margin of 0.1 ns at both corners, no setup margin and 4 threads::

    make post-route NUM_CORES=4 POST_ROUTE_INPUT=build/corr/base/6_final.odb \
        POST_ROUTE_OUTPUT=build/corr/post_route POST_ROUTE_HOLD_MARGIN=0.1

It took 20 to 22 s up to the saved database, DEF and netlist, and 37 to 40 s
with the merged GDS, and two runs wrote the same DEF and netlist. Setup repair
found nothing to do. Hold repair found 201 endpoints under the margin, added
621 buffers and resized 87 cells (0.2 % of the cell area); no cell was moved
or removed. The 1,266 nets of those cells were routed again, the router cured
two antenna violations with jumpers, and its check of the whole layout found
no violation. Sign-off's slack check passed all 39 items on the new layout
(run so_post: ``signoff run`` with ``--only slack`` on a copy of the
configuration that names the new DEF and GDS).

The table compares the layout before and after the stage. The stage's figures
come from its own log, with the flow's constraints and the rerouted nets
extracted by the router, and sign-off's from full3 and so_post.

=============================  ==========  ==========  ==========  ==========
Slack (ns)                     Stage in    Stage out   Sign-off    Sign-off
                                                       before      after
=============================  ==========  ==========  ==========  ==========
Setup, slow corner             +0.510      +0.510      +0.636      +0.627
Hold, slow corner              +0.219      +0.359      +0.219      +0.359
Hold, fast corner              +0.021      +0.121      +0.035      +0.122
Hold, fast corner, shift mode  --          --          +0.035      +0.122
=============================  ==========  ==========  ==========  ==========

The stage's setup figure is lower than sign-off's because its constraints
leave ``scan_en`` free, which times the scan-enable paths too. On the new
layout and its own sign-off SPEF, ``make correlate`` again agreed within 5.0 ps
on setup and 1.3 ps on hold. The base held one ``sg13g2_decap_4`` among its
fillers (``FILLER_ANT_1``). The stage removes the fillers and places the
flow's fill cells, which hold no decap cell, so that one is not put back.

The stage's netlist was proved against the netlist of the database that it
read (``make equivalence-step``): equivalent register by register, with the
scan inputs free, in 2 s. A copy with one ``nand2`` swapped for a ``nor2``
failed the same proof and named that cell. The proof against the RTL
(``make equivalence`` with ``EQUIVALENCE_DATABASE`` set to the stage's
database) ended without an answer within the job's 600 s, with 34 points of
the lanes' line-integral registers undecided. The base's own routed netlist,
which the stage did not touch, ends the same way (117 points undecided, run
with 2 threads), so the limit is not the stage's. The logic that the flow's
timing repair rebuilds after placement, which the synthesis hints do not
describe, is the likely reason; that was not looked into. A longer budget
did not help: the same job by hand with 2,400 s and 2 threads left 4,454
points undecided.

Not checked
===========

- The typical corner, the shift mode and recovery and removal checks were not
  compared endpoint by endpoint.
- The layout of r14 was not timed again: its database was rebuilt since.
- The router's extraction engine was not brought to sign-off's. Two of its
  older versions (``set_extraction_version``) left most of the excess on
  short nets, and no setting was swept.
- Of sign-off's checks, only slack ran on the repaired layout. Antennas,
  routing, DRC, LVS, placement, electrical limits and the frozen cell count
  were not checked there.
- No ECO edit script (``POST_ROUTE_SCRIPT``), design repair
  (``POST_ROUTE_REPAIR_DESIGN=1``) or setup repair with work to do was tried:
  the base has no setup violation and no slew or capacitance miss to repair.
