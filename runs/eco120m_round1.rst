=====================================================
STATUS.BAD by metal on eco120s (eco120m), round 1
=====================================================

The round adds ``STATUS.BAD`` (specification section 15) to the spare-cell
revision's routed layout (eco120s, DEF SHA-256 ``6bced47c...``) with ``make
eco ECO_REVISION=eco120m`` (``eco/eco120m/round1.tcl``), as a metal-only
round of the post-route stage: every cell and filler stays, no repair runs,
only spare pins and four pins of existing cells are cut and joined, the
touched nets are routed again, and the round stops on any cell change or
any router or antenna violation. One round was run (m1, on 2026-12-22, 8
threads, 21 s with the GDS merge). Before it, the same script ran twice on
eco120s's database as a query that wrote no layout, to give section 15 its
spare names and links: the first stopped on the keep mark of the spares
(ODB-0369), which the script now clears and restores, and the second put
the register-bank flip-flops on ``clknet_leaf_10_clk``, which design review
row M10 found to be no leaf.

Change list
===========

The round used 13 spares of eco120s's 814 from three groups
(``spares_used.txt``). It made 36 cuts and 49 joins on 44 nets, 13 of them
new: 32 cuts take spare pins off their tie nets and 4 take existing pins,
three scan inputs and the nand4 input of ``ack_rdata_o[12]``'s hold term. The
spares and their use are listed below.

=======================  =============================================================
Spare                    Use
=======================  =============================================================
``spare_08_sdff_1``      ``g_lane[0].u_lane.out_bad``, 114.9 um from ``out_lsat``
``spare_08_mux2_0``      The event, ``out_valid & out_bad`` (A0 on its tie)
``spare_08_buf_0``       The event's wire to the register bank
``spare_05_sdff_1``      ``u_regs.bad_event_q``
``spare_05_sdff_0``      ``u_regs.status_bad_q``
``spare_05_inv_0``       The write to STATUS, from the inverted write at ``sticky_q[3]``
``spare_05_nand2_1``     The clear of bit 12
``spare_05_a21oi_0``     The next state, inverted
``spare_05_inv_1``       The next state
``spare_05_mux2_0``      The STATUS read select with the read qualifier (A0 on its tie)
``spare_05_buf_0``       The read select's wire to the read gate
``spare_24_a22oi_0``     Bit 12 of the read data with the old hold term
``spare_24_buf_0``       The read gate's wire into the nand4
=======================  =============================================================

``runs/eco120m_spares_used.png`` (``make spare-map``) shows the used spares
in red over eco120s's groups: group 05 by the sticky bits, group 24 by the
read multiplexer of bit 12 and group 08 by lane 0's output registers.

Clock and scan
==============

``out_bad`` hangs on lane 0's leaf ``clknet_leaf_40__000722_`` (7 to 8
sinks), and both register-bank flip-flops on ``sticky_q[3]``'s leaf
``clknet_leaf_24_clk`` (6 to 8 sinks). No clock cell of the spares was used,
and sign-off's frozen check lists the three flip-flops as the only new
sinks. The chains after the round are 99, 709, 709, 710, 711, 713, 715 and
710 flops (5,076), as section 15.3 planned. The new scan links' hold slack
in shift mode at the fast corner (eco120m-full1's sign-off timing) is
listed below.

=====================================================  ============
Link                                                   Hold (ns)
=====================================================  ============
``counter_q[0][10]`` to ``status_bad_q``               +0.158
``spare_08_sdff_1`` (``out_bad``) to ``log_offset[4]`` +0.184
``bad_event_q`` to ``lsat_count_q[2]``                 +0.191
``counter_q[4][1]`` to ``bad_event_q``                 +0.191
``log_offset[1]`` to ``out_bad``                       +0.192
``status_bad_q`` to ``host_stage_q[3]``                +0.285
=====================================================  ============

Routing
=======

The incremental global route of the 44 nets ended with no overflow on any
layer (Metal1 to Metal5, 0 / 0 / 0). The detailed route started from 12
violations and ended with none, the router's check of the whole layout
found none, and its antenna check found no net or pin in violation
(``antenna.rpt``). Two nets keep their guides without wires: ``_015040_``,
the old hold term that now drives nothing, and ``spare_05_hi_0``, the tie-high
net whose two flip-flops now take the core reset.

Sign-off
========

The whole run eco120m-full1 (``signoff run signoff/pcp_eco120m.toml
--record``) ended ``SIGNOFF PASS pcp-eco120m: 30 passed; not applicable:
rebuilt, levels, faults, record`` and wrote the revision's rows of
``runs/signoff.csv``. The figures against eco120s's are listed below.

=====================================  ===========  ===========
Figure                                 eco120s      eco120m
=====================================  ===========  ===========
Cells added, removed, resized, moved   814, 0, 0,   0, 0, 0, 0
(against the start)                    0
Setup slack, slow (ns)                 +0.376       +0.377
Hold slack, fast (ns)                  +0.054       +0.054
Placed cells                           57,698       57,698
Wire length (um)                       3,727,342    3,730,559
Power in the power check (mW)          46.67        46.69
Synthesized cells, flip-flops          48,335,      48,154,
                                       5,073        5,076
=====================================  ===========  ===========

The frozen check kept eco120s's base layers, placement, ports, pins,
outline and clock tree with the three new sinks, and the goal on changed
cells read 0. ``equiv`` (against the revision's synthesized netlist) and
``rtl`` (against its RTL) passed with the spare flip-flops as the renamed
registers ``out_bad``, ``bad_event_q`` and ``status_bad_q``. ``make
eco-equiv-fault`` moved the next-state gate's event input
(``spare_05_a21oi_0/B1``) from ``bad_event_q`` to ``lsat_count_q[0]`` in a
copy, so that ``BAD`` follows LSAT's event, and both checks failed on it
(``equiv`` and ``rtl`` 5 of 6 items each). Its first run stopped before the
copy was written, on the keep mark of the gate (ODB-0370), which the fault
script now clears.

The worst paths through each used spare (``make eco-flag-paths`` with the
spare list, the router's timer on eco120m-full1's parasitics) are listed
below. The worst paths overall are those of eco120s.

=============================  ============  =================================================================
Through                        Slack (ns)    Path
=============================  ============  =================================================================
Read gates, setup, slow        +3.046        ``cmd_addr_q[3]`` to ``ack_rdata_o[12]``
Next-state gates, setup, slow  +3.322        ``cmd_addr_q[10]`` to ``status_bad_q``
Event, setup, slow             +5.984        lane 0's ``out_valid`` to ``bad_event_q``
``out_bad``, setup, slow       +7.279        ``log_bad`` to ``out_bad``
Scan link, hold, fast          +0.184        ``out_bad`` to lane 0's ``log_offset[4]`` (scan)
``out_bad``, hold, fast        +0.200        ``log_bad`` to ``out_bad``
Next state, hold, fast         +0.265        ``bad_event_q`` to ``status_bad_q``
Event, hold, fast              +0.393        ``out_bad`` to ``bad_event_q``
Read gates, hold, fast         +0.414        ``ack_rdata_o[12]`` to itself
=============================  ============  =================================================================

Own checks
==========

- ``make eco-def-check``: 184,569 components in eco120s and in the round,
  57,709 unlisted cells and macros in place, none listed, no filler changed,
  both special nets equal. ``make eco-def-check-fault`` moved ``u_axi.irq_o``
  by one site and the check failed.
- ``make eco-gds-layers`` in the metal-only mode: only Metal1 to Metal5
  changed, and the instances that differ are the router's via cells
  (Via1 to Via4); TopMetal1, TopMetal2, every cell placement and every
  library and macro cell are unchanged. A first comparison counted the via
  cells as changed instances and failed; the mode now allows a differing
  instance only if its cell is drawn on Metal1 to Metal5 and Via1 to Via4
  alone. ``make eco-gds-layers-fault`` swapped one ``fill_2`` for a ``fill_1``
  in a copy, and the comparison failed on it.

  ==============  =============  ============  ===========  ==========
  Layer           Shapes before  Shapes after  Only before  Only after
  ==============  =============  ============  ===========  ==========
  Metal1 8/0      77,319         77,321        36           38
  Metal2 10/0     278,066        278,082       191          207
  Metal3 30/0     171,628        171,675       143          190
  Metal4 50/0     41,603         41,678        24           99
  Metal5 67/0     22,207         22,240        7            40
  TopMetal1       131            131           0            0
  TopMetal2       94             94            0            0
  ==============  =============  ============  ===========  ==========

- ``make eco-bad-proof``: the round with ``status_bad_q``'s output tied to 0
  and its three flip-flops cut out (4 loads tied, 3 scan links closed) is
  equivalent to eco120s with the same three spares removed, register by
  register. ``make eco-bad-proof-fault`` changed nand2 ``_044060_`` to nor2
  in a copy, and the proof failed with a difference that names that gate.
- ``make eco-scan-shift``: 8 chains, 5,076 flops, no mismatch, 75 unused
  spares left out. ``make eco-xcheck``: no unknown control output in 400
  cycles. ``make eco-insertion-delay``: 2.015 ns at the slow corner over
  5,087 sinks, 75 unused spares left out. ``make eco-port-wires``: 204.9 um.
- ``make bad-status-test`` passes on the revision's RTL, and
  ``make bad-status-test-fault`` fails it on eco120b's RTL. The 26 mutants of
  the new lines (``tests/mutants/bad_status.toml``, ``scripts/flag_mutants.py``
  with both directed tests): 24 killed. ``top_event_lane_1`` (the event from
  lane 1) is proved equivalent at the ports in 611 s and left out, so the
  figure is 24 of 25 (96.0 %), control 19 of 20 (95 %). ``lane_out_bad_early``
  survives: its proof ended undecided after 1,800 s (abc pdr). A first run
  without the two proof entries gave 24 of 26 (92.3 %).
