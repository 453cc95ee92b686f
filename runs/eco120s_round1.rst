================================================
Spare cells of the eco120s revision, round 1
================================================

The round adds the spare cells of specification section 14 to the bad-pixel
revision's routed layout (DEF SHA-256 ``baba81ef...``) with ``make eco
ECO_REVISION=eco120s`` (``eco/eco120s/round1.tcl``). The post-route stage
reads that database and sign-off's parasitics of it, removes the fillers,
computes the group centres (``scripts/spare_groups.py``), places the spares
at them, legalizes them with every other cell locked, routes only the new tie
nets with the router's incremental global and detailed routes and fills the
core again. One run of the stage was made (e1, on 2026-12-22, 8 threads, 90 s
with the GDS merge). Its DEF has the SHA-256 ``6bced47c...``.

Change list
===========

The round added 814 cells and resized, moved or removed none, which is
1.431 % of eco120b's 56,884 placed cells (sign-off's frozen check, against
2 %). The spares are 28 full groups of 22 cells and 22 fringe groups of 9,
in 11,503 um2 of cell area (1.44 % of eco120b's 801,417 um2). The count by
kind is listed below, from ``make eco-spare-check``.

======================  =====  ======================  =====
Cell                    Count  Cell                    Count
======================  =====  ======================  =====
``inv_1``               78     ``buf_2``               50
``nand2_1``             78     ``dlygate4sd3_1``       28
``nor2_1``              78     ``sdfrbpq_1``           78
``a21oi_1``             50     ``inv_4`` (clock)       28
``a22oi_1``             28     ``buf_4`` (clock)       28
``mux2_1``              28     ``tielo``               184
``xor2_1``              28     ``tiehi``               50
======================  =====  ======================  =====

The stage joined 234 tie nets, none over 8 loads, and routed only those
again. The k-means of the 56,882 standard cells put every cell within
243.5 um of a group centre (102.3 um on average). Section 14.4 estimated
about 21 fringe groups from the base's layout, and eco120b's layout gave 22.

Groups
======

``runs/eco120s_spares.png`` (``make spare-map``) shows the groups over the
die: green squares are full groups and orange ones fringe groups, each drawn
as large as its cells spread, with the macros in grey. The full groups stand
in the lanes, the window, the register bank and the store's output between
the banks, and the fringe groups in the channels between the banks and at
the ports. A group's cells spread over 12 to 63 um from its centre, the most
in the dense middle of the die. The first rows of the group table
(``spares.txt`` of the same target) are listed below.

=====  ======  =============  =============  =====  ===========
Group  Kind    Centre x (um)  Centre y (um)  Cells  Spread (um)
=====  ======  =============  =============  =====  ===========
00     full    1491.8         1268.2         22     62.7
01     full    1202.2         1125.9         22     48.3
05     full    1081.6         1438.5         22     44.7
08     full    2032.4         904.8          22     21.9
41     fringe  245.3          1117.8         9      12.4
=====  ======  =============  =============  =====  ===========

For each kind, the largest distance from any standard cell to the nearest
spare of that kind is listed below (Manhattan, from cell centres).

======================  ======  ====================  =========
Kind                    Spares  Largest (um)          Mean (um)
======================  ======  ====================  =========
``nand2_1``             78      240.8                 96.1
``a21oi_1``             50      244.0                 102.3
``nor2_1``              78      247.9                 96.8
``tiehi``               50      249.1                 102.4
``buf_2``               50      251.3                 102.7
``tielo``               184     257.6                 95.2
``inv_1``               78      261.4                 98.5
``sdfrbpq_1``           78      261.7                 99.0
``xor2_1``              28      503.3                 119.0
``dlygate4sd3_1``       28      507.4                 118.9
``a22oi_1``             28      507.6                 118.8
``inv_4``               28      509.2                 118.7
``mux2_1``              28      515.8                 118.9
``buf_4``               28      515.8                 119.1
======================  ======  ====================  =========

The kinds in every group lie within about 260 um of every cell, as planned.
The kinds of the full groups alone lie more than 500 um from the port
buffers at the die's east and west edges (``eco1_port19580`` and
``eco1_port19599``), where the plan gives fringe groups only.

Routing
=======

The incremental global route of the 234 tie nets ended with no overflow on
any layer (Metal1 to Metal5, 0 / 0 / 0). Its congestion file holds only the
three markers of the base's earlier global route, which the router reports
as not its own (GRT-1279). The detailed route started from 1,623 violations,
most of them Metal1 spacing at the new cells, and ended with none, and the
router's check of the whole layout found none.

Sign-off
========

The whole run eco120s-full1 (``signoff run signoff/pcp_eco120s.toml
--record``) ended ``SIGNOFF PASS pcp-eco120s: 30 passed; not applicable:
rebuilt, levels, faults, record`` and wrote the revision's rows of
``runs/signoff.csv``. A first attempt failed the frozen check's clock tree
with 78 changes, the spare flip-flops, which the check counts as added to
the tree although their clock pins are tied. The configuration now lists
them under ``except`` with that reason. The figures against eco120b's are
listed below (eco120b from its whole run in this checkout).

=====================================  ===========  ===========
Figure                                 eco120b      eco120s
=====================================  ===========  ===========
Setup slack, slow (ns)                 +0.376       +0.376
Hold slack, slow / typical / fast      +0.221 /     +0.223 /
(ns)                                   +0.124 /     +0.126 /
                                       +0.054       +0.054
Placed cells                           56,884       57,698
Cell area (um2)                        801,417      812,920
Wire length (um)                       3,712,190    3,727,342
Static IR drop (mV)                    1.067        1.068
Power in the power check (mW)          46.65        46.67
=====================================  ===========  ===========

The worst setup and hold paths are eco120b's, and no spare is on a timed
path. Sign-off's structure check passed with the 502 spare gates whose
outputs are open, and its equivalence checks (``equiv`` against eco120b's
synthesized netlist, ``rtl`` against eco120b's RTL) passed with the 78
spare flip-flops as registers that drive nothing.

Own checks
==========

- ``make eco-spare-check``: every spare output drives nothing and every
  spare input is on a spare tie net. ``make eco-spare-check-fault`` joined
  ``spare_00_inv_0/Y`` to a live net in a copy of the netlist, and the check
  failed on it.
- ``make eco-spare-proof``: the round with its 814 spares and 234 tie nets
  removed is equivalent to eco120b's routed netlist register by register.
  ``make eco-spare-proof-fault`` changed nand2 ``_044060_`` to nor2 in a
  copy, and the proof failed with a difference that names that gate.
- ``make eco-def-check``: 56,895 unlisted cells and macros in place, 814
  listed cells, fillers changed in 488 free runs (3,429 taken out, 2,717 put
  in), both special nets equal. ``make eco-def-check-fault`` moved
  ``u_axi.irq_o`` by one site and the check failed.
- ``make eco-gds-layers``: only Metal1 to Metal5 and their vias changed;
  TopMetal1 and TopMetal2 and every library and macro cell are unchanged.

  ==============  =============  ============  ===========  ==========
  Layer           Shapes before  Shapes after  Only before  Only after
  ==============  =============  ============  ===========  ==========
  Metal1 8/0      76,722         77,319        342          939
  Metal2 10/0     275,836        278,066       717          2,947
  Metal3 30/0     170,075        171,628       261          1,814
  Metal4 50/0     41,318         41,603        45           330
  Metal5 67/0     22,106         22,207        12           113
  TopMetal1       131            131           0            0
  TopMetal2       94             94            0            0
  ==============  =============  ============  ===========  ==========

- ``make eco-scan-shift``: 8 chains, 5,073 flops, no mismatch, 78 unused
  spares left out. ``make eco-scan-shift-fault`` took ``u_regs.ack_o`` out
  of its chain in a copy and the check failed on it with the spares still
  left out.
- ``make eco-insertion-delay`` on eco120s-full1's parasitics: 2.015 ns at
  the slow corner over 5,084 sinks, 78 unused spares left out. ``make
  eco-insertion-delay-fault`` moved ``u_regs.coef_q[35][9]``'s clock pin to a
  spare tie net in a copy of the DEF, and the check failed on that sink at
  every corner with the 78 spares still left out.
- ``make eco-xcheck``: no unknown control output in 400 cycles.
- ``make eco-port-wires``: longest port wire 204.9 um.

Not run or open
===============

- The floorplan check's scan rule, which review row M2 names too, runs on
  the flow's own layouts and not on an ECO round, so it meets no spare.
- ``make eco-insertion-delay-fault`` is not a step of ``make signoff``; it
  ran once in the project's checkout.
- The fringe groups hold no clock cell, so a spare flip-flop of a fringe
  group needs a leaf with a free sink (section 14.3).
