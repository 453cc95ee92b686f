===========================================================
Functional ECO of the bad-pixel revision (eco120b), round 1
===========================================================

The round adds the bad-pixel flag of specification section 13 to the 120 MHz
revision's round 1 (its released layout, DEF SHA-256 ``02e9b6d3...``) with
``make eco ECO_REVISION=eco120b``. The post-route stage reads that database
and sign-off's parasitics of it (release run rel7, ``release-eco120``),
removes the fillers, runs the edits of ``eco/eco120b/round1.tcl``, repairs
timing where it fails, legalizes the new cells with every other cell locked,
routes the changed nets again and fills the core. The stage runs in about
16 s on 8 threads. Three runs of the stage were made, listed below.

=====  ==========================================================  ============================================
Run    Change                                                      Outcome
=====  ==========================================================  ============================================
e1     First script                                                Edits done (21 cells, chains 713 and 714),
                                                                   then the stage stopped: the router's
                                                                   routability check refuses a routed layout
                                                                   (GRT-9044)
e2     The incremental global route reports its congestion         Stage passed, router's check clean. The new
       (``-verbose -congestion_report_file``) in place of the      leaf inverter and tie cells stood at the
       routability check                                           first register that they serve, up to
                                                                   180 um from the others
e3     New leaf and tie cells placed at the centre of their        Stage passed, router's check clean. Kept
       loads                                                       (DEF SHA-256 ``baba81ef...``)
=====  ==========================================================  ============================================

Change list
===========

The stage writes ``changes.txt`` (cells by name) and ``edits.txt`` (every
cell added with its place before legalization, every net cut from a pin and
joined to one, every net made, the scan insertions and the chains before and
after). Run e3 added 21 cells and resized, moved or removed none. Sign-off's
frozen check counts 21 added, 0 resized, 0 moved, 0 removed, which is
0.037 % of round 1's 56,863 placed cells (at most 1 %).

=====================================  ================  ===================================  =========
Cell                                   Master            Loads or function                    From twin
=====================================  ================  ===================================  =========
``u_cal.ga_bad_o``                     sdfrbpq_1         Flag register of the store           14.3 um
``eco_flag_hold``                      a21o_1            Hold or load, as bit 16              3.4 um
``eco_flag_load``                      a21oi_1           Selected bit 10 and not hold         7.1 um
``eco_flag_select01``                  a22oi_1           Banks 0 and 1                        3.8 um
``eco_flag_select23``                  a22oi_1           Banks 2 and 3                        7.1 um
``g_lane[0].u_lane.sum_bad``           sdfrbpq_1         Lane 0, stage 1                      7.6 um
``g_lane[0].u_lane.count_bad``         sdfrbpq_1         Lane 0, stage 2                      10.9 um
``g_lane[0].u_lane.scaled_bad``        sdfrbpq_1         Lane 0, stage 3                      15.1 um
``g_lane[0].u_lane.log_bad``           sdfrbpq_1         Lane 0, stage 4                      3.8 um
``eco_flag_zero0``                     or2_1             ``log_zero`` input, lane 0           3.8 um
``eco_flag_lsat0``                     nor2b_1           ``out_lsat`` input, lane 0           3.8 um
``g_lane[1].u_lane.sum_bad``           sdfrbpq_1         Lane 1, stage 1                      9.1 um
``g_lane[1].u_lane.count_bad``         sdfrbpq_1         Lane 1, stage 2                      8.6 um
``g_lane[1].u_lane.scaled_bad``        sdfrbpq_1         Lane 1, stage 3                      7.6 um
``g_lane[1].u_lane.log_bad``           sdfrbpq_1         Lane 1, stage 4                      6.7 um
``eco_flag_zero1``                     or2_1             ``log_zero`` input, lane 1           3.8 um
``eco_flag_lsat1``                     nor2b_1           ``out_lsat`` input, lane 1           3.8 um
``eco_flag_clock_lane1``               inv_8             New leaf of lane 1's gated clock     2.8 um
``eco_flag_tie_store``                 tiehi             3 reset pins                         3.2 um
``eco_flag_tie_lane0``                 tiehi             1 reset pin                          8.8 um
``eco_flag_tie_lane1``                 tiehi             3 reset pins                         4.2 um
=====================================  ================  ===================================  =========

The last column is each cell's distance after legalization from the place
that the edits gave it (its twin, or the centre of its loads). The edits cut
13 pins from their nets: the scan inputs of the 9 flip-flops ahead of which
the new ones stand, and the data inputs of both lanes' ``log_zero`` and
``out_lsat``. They joined 102 pins, made 21 nets and changed 60 nets in all
(the router reports 92 rerouted with their neighbours' detours). No
inverter or buffer was needed for a tap: every select, hold and bit-10 net
was taken from its tree with the same polarity and at most 7 loads within
150 um, bank 0's select from ``net7171`` where bit 16's ``net17194`` was full
(review row F1). Lane 0's registers found leaves with room, ``ga_bad_o``
took ``clknet_leaf_91_clk`` (5 sinks), lane 1's first stage took
``clknet_leaf_17__000723_`` and its other three stages the new leaf inverter,
driven from ``clknet_5_2__f__000723_`` (review row F2). Three tie cells were
added because no tie-high net with room lay within 30 um of the twins.

The picture shows the 21 cells over the die (``make eco-cell-map``), all in
the lanes' area east of the stack and at bit 16's select gates above and
below it.

.. image:: eco120b_round1_cells.png

Scan chains
===========

Each new flip-flop went into the shortest chain among the flip-flops of
``clk`` within 60 um. Only chains 5 and 6 pass there, so the chains end at
99, 709, 709, 709, 710, 713, 714 and 710 flops (5,073 in all), a spread of 5
in the ``clk`` chains where round 1 had 1 (review row F7). The scan shift
simulation on the routed netlist (``make eco-scan-shift``) traced all eight
chains with these lengths and shifted them with no mismatch.

Global route
============

The incremental global route of the 60 changed nets ended with no overflow
on any layer::

    Metal1   37049  119  0.32%  0 / 0 / 0
    ...
    Total  1702971 1338  0.08%  0 / 0 / 0
    Tightest area (1742.4, 950.4) (1771.2, 979.2) um: 24% of what detailed
    routing can fill; 0.0% of the die is above 100%.

Its congestion file holds the three markers of the base's earlier global
route (one track over each, at bank 1's AIR macro and the stack's west face),
which the router reports as not its own (GRT-1279). The detailed route
started from 82 violations and ended with none after one pass, and the
router's antenna check found no violation.

Timing
======

Sign-off's whole run eco120b-1-full on run e3's DEF gave the figures below,
against round 1's (rel7).

=====================================  ===========  ===========
Figure                                 Round 1      eco120b
=====================================  ===========  ===========
Setup slack, slow / typical / fast     +0.352 /     +0.376 /
(ns)                                   +2.449 /     +2.449 /
                                       +3.145       +3.145
Hold slack, slow / typical / fast      +0.221 /     +0.221 /
(ns)                                   +0.124 /     +0.124 /
                                       +0.054       +0.054
Largest insertion delay, slow (ns)     2.014        2.014
Static IR drop (mV)                    1.048        1.067
Placed cells                           56,863       56,884
Wire length (um)                       3,709,023    3,712,190
=====================================  ===========  ===========

The worst setup path is round 1's (``u_window.centre_e_q[54]`` to
``g_lane[1].u_lane.edge_sum[19]``). It gained 24 ps because its capture
leaf hangs on ``clknet_5_2__f__000723_``, which now also drives the new leaf
inverter, so the capture clock arrives later. The worst hold path is round
1's too. The worst paths through the new cells (``make eco-flag-paths``, the
router's timer on sign-off's parasitics of this run) are listed below.

=====================================  ============  ==============================================================
Through                                Slack (ns)    Path
=====================================  ============  ==============================================================
``eco_flag_lsat0``, setup, slow        +1.429        ``g_lane[0].u_lane.log_slope[2]`` to ``out_lsat``
``eco_flag_lsat1``, setup, slow        +1.583        ``g_lane[1].u_lane.log_slope[4]`` to ``out_lsat``
Store gates, setup, slow               +2.314        ``u_cal.ga_bank_q[2][1]`` to ``ga_bad_o``
``eco_flag_zero0``, setup, slow        +5.555        ``scaled_count[24]`` to ``log_zero``
Lane stages, setup, slow               +6.842 to     flag stage to flag stage
                                       +7.344
Lane stages and links, hold, fast      +0.173        ``g_lane[1].u_lane.sum_bad`` to ``u_cal.ga_air_o[60]`` (scan)
``ga_bad_o`` to ``sum_bad``, hold,     +0.232        ``u_cal.ga_bad_o`` to ``g_lane[1].u_lane.sum_bad``
fast
=====================================  ============  ==============================================================

The timing repair found no setup or hold violation and added nothing.

Comparisons and proofs
======================

- ``make eco-def-check``: 184,478 components in round 1, 184,467 in the
  round, 56,874 unlisted cells and macros in place, 21 listed cells, all on
  free sites of round 1; fillers changed in 19 free runs (146 taken out, 114
  put in); both special nets equal. ``make eco-def-check-fault`` moved
  ``u_axi.irq_o`` by one site in a copy and the check failed on it.
- ``make eco-gds-layers``: the table below, from the merged GDS of round 1
  and of run e3. Only Metal1 to Metal5 changed, and the vias with them.
  TopMetal1 and TopMetal2 (the power grid) and every library and macro cell
  are unchanged. Besides the 21 new cells, 146 fillers were taken out and
  114 put in.

  ==============  =============  ============  ===========  ==========
  Layer           Shapes before  Shapes after  Only before  Only after
  ==============  =============  ============  ===========  ==========
  Metal1 8/0      76,673         76,722        39           88
  Metal2 10/0     275,626        275,836       239          449
  Metal3 30/0     169,922        170,075       141          294
  Metal4 50/0     41,241         41,318        51           128
  Metal5 67/0     22,073         22,106        47           80
  TopMetal1       131            131           0            0
  TopMetal2       94             94            0            0
  Vias            (instances)                  260          653
  ==============  =============  ============  ===========  ==========

- ``make eco-flag-proof``: the round with its 9 flag registers cut out (5
  loads tied to 0, 9 scan links closed) is equivalent to round 1's routed
  netlist register by register, with the scan inputs free and the scan
  outputs compared (117 outputs), in 2 s. ``make eco-flag-proof-fault``
  changed nand2 ``_044060_`` to nor2 in a copy, and the proof failed with a
  difference at ``u_regs.ack_rdata_o[11]`` that names the changed gate.
- Sign-off's ``equiv`` (against the revision's synthesized netlist, 48,335
  cells) and ``rtl`` (against the revision's RTL) passed in the whole run.
  ``make eco-equiv-fault`` moved the four bank inputs of the flag's select
  gates to bit 11 of each bank in a copy, and both checks failed on it.

Spare cells for a metal-only change
===================================

A metal-only version of this change would have needed spare cells within
about 15 um of each place, already on the power rails and with their inputs
tied: 9 scan flip-flops (1 at the gains register, 4 in each lane), one
a22oi at each of bit 16's two select points 590 um apart, an a21oi and an
a21o at the gains register, an or2 and a nor2b in each lane, and a clock
inverter of the leaves' strength in lane 1. That is 17 logic cells and 1
clock cell at five places, against 21 cells placed here, since spare
flip-flops can share their own tie cells. A spare flip-flop also needs a
clock leaf with room: each spare place then needs a leaf with one free sink
per spare flip-flop or a spare leaf driver, which lane 1 lacked. These are
inputs to a later spare-cell plan, and no spare cell was added.

Not run or open
===============

- The chain spread of 5 flops remains (review row F7).
- The five mutants of the new logic that ``scripts/flag_mutants.py`` takes
  as equivalent rest on reasoning and simulation (see the README's open
  list).
