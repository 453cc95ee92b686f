=====================================
ECO rounds of the 120 MHz revision
=====================================

The 120 MHz revision starts from the routed base database of r18 (whole run
full4). Round 0 is that database unchanged, timed and signed off with
``signoff/pcp_eco.toml`` at ``clk`` 8.333 ns and ``clk_axi`` 16.666 ns, with
the workload at 8.333 ns. The table holds one row for each round.

=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========
Round  Commit    WNS slow     TNS slow  Hold slow    Hold fast    Std-cell power     Idle share    DRC    Cells       Share of     Verdict
                 (ns)         (ns)      (ns)         (ns)         idle / load (mW)                        changed     56,786
=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========
0      5320814   +0.352       0         +0.221       +0.054       5.40 / 44.01       12.3 %        0      0 (1)       0 % (1)      OPEN (2)
=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========

(1) Sign-off's frozen check gives no figure at round 0 (note 2); ``make
eco-frozen`` found the round's DEF, GDS and netlist equal to the base's, so
no cell was added, resized or moved. (2) ``SIGNOFF OPEN pcp-eco120: 28
passed; open: frozen, goals``. Both open items are the tool rows of
``signoff/pending``: the frozen check stops with "frozen.start is the final
layout itself", and the goal on the changed-cell share has no figure without
it.

Round 0
=======

The whole run (``build/signoff/eco0-full``, on the layout of r18) passed
every check that can judge an unchanged layout, timing at both corners in
both modes, electrical limits, clocks, port budgets, power, IR drop,
placement, routing, antennas, DRC and LVS among them. The worst paths at
8.333 ns are listed below.

======================================  ===========  ==========================================================
Path                                    Slack (ns)   Endpoints
======================================  ===========  ==========================================================
Register to register, slow corner       +0.352       ``u_window.centre_e_q[54]`` to ``g_lane[1].u_lane.edge_sum[19]``
SRAM read capture, slow corner          +1.180       bank 1 AIR ``A_DOUT[62]`` to ``u_cal.g_bank[1].air_data_q[62]``
Input port (counts), slow corner        +1.312       ``cnt_sof`` to ``u_input.early_count_q[7]``
Hold, fast corner                       +0.054       ``u_regs.ack_rdata_o[27]`` to ``u_axi.s_axi_rdata[27]``
======================================  ===========  ==========================================================

The constraints of the revision are the base's with
``eco/pcp_func_120mhz.patch``: at 8.333 ns, 3 % of the 16.666 ns ``clk_axi``
period is 0.49998 ns, and the specification's floor is 0.5 ns. A first run
of round 0 on the layout of r16 (``build/signoff/eco0-timing``) failed the
sdc check on exactly this item; with the patch the sdc check passes.

The project's own checks on round 0, whose netlist is the base's routed
netlist: scan shift through all eight chains (5,064 flops) and the four-state
reset check passed on ``build/eco/final/6_final.v``; the insertion delay is
the base's (2.014 ns at the slow corner); idle power at 120 MHz is in the
table (``make eco-idle-power``).

No further round was made, because no check that judged round 0 failed, and
the specification derives no margin for the revision beyond the base's. A
round that changed the layout only to let the frozen check run would be a
change that no report calls for.

The frozen check was tried again on 2026-12-21 with signoff 1.6d, on the
rel1 database: ``signoff run signoff/pcp_eco.toml --only frozen`` stopped
with the same message, once with the final DEF a link to the base's and once
with a byte copy of it in another folder. The check compares content, not
paths, and both rows of ``signoff/pending`` stay tool rows.
