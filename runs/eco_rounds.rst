================================================================
ECO rounds of the 120 MHz revision and the 130 MHz speed grade
================================================================

The 120 MHz revision starts from the routed base database of r18 (whole run
full4). Round 0 is that database unchanged, timed and signed off with
``signoff/pcp_eco.toml`` at ``clk`` 8.333 ns and ``clk_axi`` 16.666 ns, with
the workload at 8.333 ns. Round 1 buffers the long port wires of that
database. The table holds one row for each round.

=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========
Round  Commit    WNS slow     TNS slow  Hold slow    Hold fast    Std-cell power     Idle share    DRC    Cells       Share of     Verdict
                 (ns)         (ns)      (ns)         (ns)         idle / load (mW)                        changed     56,786
=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========
0      5320814   +0.352       0         +0.221       +0.054       5.40 / 44.01       12.3 %        0      0 (1)       0 % (1)      OPEN (2)
1      5becc1a   +0.352       0         +0.221       +0.054       5.40 / 44.06       12.3 %        0      77 (3)      0.136 %      PASS (4)
=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========

(1) Sign-off's frozen check gives no figure at round 0 (note 2); ``make
eco-frozen`` found the round's DEF, GDS and netlist equal to the base's, so
no cell was added, resized or moved. (2) ``SIGNOFF OPEN pcp-eco120: 28
passed; open: frozen, goals``. Both open items are the tool rows of
``signoff/pending``: the frozen check stops with "frozen.start is the final
layout itself", and the goal on the changed-cell share has no figure without
it. (3) 77 added, 0 resized, 0 moved, 0 removed, in sign-off's frozen check
against the base DEF, which found nothing that ``[frozen]`` keeps changed.
(4) ``SIGNOFF PASS pcp-eco120: 30 passed`` in the whole run eco1-full
(``signoff run signoff/pcp_eco.toml --record``), which renewed the
revision's rows of ``runs/signoff.csv``. The release run rel3 then gave
``SIGNOFF PASS pcp-eco120: 31 passed`` on the same round with ``--release``,
the record check included (``signoff_release3.rst``).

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

Round 1
=======

Round 1 (``eco/round1.tcl``, commit 5becc1a) buffers every signal port whose
wire between the pin and its first cell (an input) or its last cell (an
output) is longer than 210 um. It runs in the post-route stage
(``flow/post_route.tcl``) on the base's routed database of run rel2, with
the base's sign-off parasitics (whole run ``release`` of rel2) and the
revision's constraints. No port is named in the script.

Why
---

Run rel2's agreement table found the hand-off views of both revisions 21.2 ps
high on ``cnt_sof``'s setup time at the slow corner and 13.2 ps at the fast
one: the port's net ran 679 um from the pin before it reached a cell, and a
view lumps that wire into the pin's capacitance, which the block times as a
distributed wire. ``cnt_valid`` (610 um) and ``cnt_data[30]`` (297 um) showed
the same effect at 8 to 10 ps.

The rule
--------

``make eco-port-rule`` derives it (``scripts/port_wires.py rule``) from the
base's agreement figures of rel2 (every timed port, setup and hold time or
clock-to-output, slow and fast corners), the base's slow-corner SPEF of
rel2's sign-off run and the routed length of each port's net:

- The view's error on a port, the largest of its four figures, is at most
  0.406 times the R*C of the port's net, among the ports whose R*C is at
  least 15 ps, where the wire stands above the views' other differences
  (up to 6.6 ps on a port of under 1 ps R*C). The largest ratio is
  ``cnt_data[31]``'s.
- A port net's R*C is at most 2.568e-4 ps/um2 times its length squared,
  among the 115 ports of 100 um or more (``cnt_data[30]``).
- A wire of 219 um therefore costs a view 5 ps at most, half of the 10 ps
  within which the views must agree with the block; the other half is left
  to the views' other differences. The rule rounds the length down to 210 um.

The edit
--------

For each selected port, ``insert_buffer`` puts an ``sg13g2_buf_4`` (3.5 fF
at its input) on the point of the core nearest the pin: an input port then
drives only the buffer, which drives the cells that the port drove; an
output port is driven only by the buffer, which the port's former driver
drives. The port keeps its net name. The stage then repaired setup and hold
with no margin (hold at -1 ps, since laypnr pads narrow hold at 0, which
added 22 buffers in a first trial with no hold failure), found nothing to
repair, legalized the 77 buffers with every other cell locked (no
displacement), and routed the 154 nets whose pins changed. The router's own
check found no violation. ``make eco-equivalence-step`` proved the round's
netlist equal to the base's, register by register.

The 77 ports are 48 of ``cnt_data``, ``cnt_sof``, ``cnt_valid``, ``li_ready``
and ``scan_en`` (inputs), and 23 of ``li_data``, ``li_sof`` and
``cnt_ready`` (outputs). ``make eco-port-wires`` lists them with the routed
wire before (the base) and after (round 1): the port's own wire, and the
wire that its buffer took over. It fails if any port of the round has more
than 210 um of wire; it was seen to fail when given the base's listing as
the round's (77 ports over the rule) and a listing cut to four ports. The
longest port wire of round 1 is 204.9 um (an unbuffered port).

.. code-block:: text

   ============  =========  ===========  ==========  =============
   Port          Direction  Before (um)  After (um)  Buffered (um)
   ============  =========  ===========  ==========  =============
   cnt_sof       input            678.6        37.4          639.1
   cnt_ready     output           667.0        24.8          681.7
   cnt_valid     input            610.2        24.7          588.4
   cnt_data[4]   input            445.7        28.5          416.9
   scan_en       input            375.0        27.1          351.7
   cnt_data[3]   input            373.5        33.1          360.6
   cnt_data[8]   input            370.2        33.1          347.1
   cnt_data[47]  input            369.4        34.2          359.8
   cnt_data[6]   input            369.2        31.9          347.9
   cnt_data[1]   input            365.0        38.2          342.0
   cnt_data[14]  input            360.5        27.1          334.7
   cnt_data[5]   input            359.1        31.9          338.9
   cnt_data[7]   input            354.5        33.1          341.8
   li_sof        output           353.3        22.0          374.3
   cnt_data[37]  input            352.0        27.2          333.4
   cnt_data[38]  input            351.1        35.7          328.7
   cnt_data[2]   input            350.7        26.3          330.8
   cnt_data[23]  input            343.4        28.5          320.1
   cnt_data[19]  input            340.1        30.4          318.2
   cnt_data[9]   input            338.4        39.2          315.2
   cnt_data[13]  input            336.5        33.4          323.7
   cnt_data[36]  input            336.3        34.9          312.2
   cnt_data[24]  input            335.1        29.3          310.5
   cnt_data[21]  input            333.4        31.7          320.4
   cnt_data[33]  input            332.9        31.4          318.1
   cnt_data[27]  input            332.9        33.2          317.5
   cnt_data[25]  input            327.4        33.5          309.7
   cnt_data[12]  input            324.1        29.3          300.7
   cnt_data[26]  input            323.1        32.2          309.8
   li_data[12]   output           322.7        22.4          339.6
   cnt_data[0]   input            317.5        34.9          307.9
   cnt_data[20]  input            317.5        31.9          297.2
   cnt_data[39]  input            313.0        28.5          287.5
   cnt_data[15]  input            312.8        39.1          292.9
   cnt_data[32]  input            311.6        31.4          298.8
   cnt_data[11]  input            310.5        30.2          289.4
   cnt_data[29]  input            310.3        35.7          284.8
   cnt_data[22]  input            309.4        40.0          288.7
   li_data[33]   output           309.1        21.9          288.1
   cnt_data[31]  input            307.1        29.0          287.5
   cnt_data[40]  input            306.3        30.2          277.1
   li_data[35]   output           306.0        30.1          285.9
   li_data[43]   output           303.9        25.8          287.9
   cnt_data[43]  input            303.3        31.5          289.2
   cnt_data[17]  input            302.6        32.2          288.5
   cnt_data[46]  input            301.6        40.0          280.9
   li_data[34]   output           301.5        24.1          284.2
   cnt_data[42]  input            301.4        36.2          283.0
   li_data[47]   output           298.3        29.6          286.5
   cnt_data[45]  input            298.3        29.3          275.4
   cnt_data[16]  input            298.1        32.7          276.1
   cnt_data[30]  input            296.6        37.4          274.9
   li_data[32]   output           293.6        25.1          276.5
   li_data[11]   output           292.4        26.7          270.3
   li_data[62]   output           291.3        25.8          275.6
   cnt_data[18]  input            291.1        39.1          270.4
   cnt_data[35]  input            289.4        37.4          267.0
   cnt_data[44]  input            288.3        30.5          274.4
   cnt_data[41]  input            287.8        28.5          263.6
   cnt_data[28]  input            284.9        28.9          268.4
   cnt_data[34]  input            283.4        31.9          261.3
   li_data[40]   output           280.3        25.0          264.3
   li_ready      input            279.1        22.7          253.8
   li_data[49]   output           278.9        23.3          261.2
   cnt_data[10]  input            277.7        37.4          254.7
   li_data[0]    output           266.3        22.0          245.2
   li_data[63]   output           256.4        23.3          238.7
   li_data[44]   output           251.5        22.0          231.6
   li_data[8]    output           244.0        25.8          220.3
   li_data[1]    output           240.0        24.1          223.1
   li_data[42]   output           239.7        28.1          213.5
   li_data[3]    output           236.7        25.8          221.6
   li_data[15]   output           227.1        25.0          209.0
   li_data[2]    output           226.8        24.5          210.0
   li_data[30]   output           219.1        23.7          201.4
   li_data[36]   output           216.3        22.9          196.1
   li_data[31]   output           210.1        25.0          193.7
   ============  =========  ===========  ==========  =============

``runs/eco_round1_port_wires.png`` (``make eco-port-map``) draws these
wires in the base (left, red) and in round 1 (right): the port's own wire in
blue, the wire that the buffer now drives in green. The round shortens no
wire; it moves each long wire behind a cell, where the views time it as a
cell's load.

.. image:: eco_round1_port_wires.png

Sign-off
--------

The whole run eco1-full (``signoff run signoff/pcp_eco.toml --record``,
8 threads, on the round's DEF) gave ``SIGNOFF PASS pcp-eco120: 30 passed``.
Its frozen check judged the round against the base DEF: 77 cells added, 0
resized, 0 moved, 0 removed, 155 nets rerouted, and no change to the ports,
pins, pin order, outline, logic, clock tree or the grid's top layers. The
changed-cell goal read 0.1356 % (at most 5 %). Its equiv and rtl checks
passed on the round's routed netlist. The run wrote the revision's figures
to ``runs/signoff.csv``; against round 0 the cell area rose from 799,608 to
800,726 um2, the wire length from 3,708,130 to 3,709,023 um and the power
from 46.54 to 46.59 mW.

======================================  ===========  ==========================================================
Path                                    Slack (ns)   Endpoints
======================================  ===========  ==========================================================
Register to register, slow corner       +0.352       ``u_window.centre_e_q[54]`` to ``g_lane[1].u_lane.edge_sum[19]``
Input port (counts), slow corner        +1.207       ``cnt_sof`` to ``u_input.early_count_q[7]`` (+1.312 at round 0)
Output port (line integrals), slow      +1.255       ``u_output.read_ptr_q[0]`` to ``li_data[36]``
Hold, fast corner                       +0.054       ``u_regs.ack_rdata_o[27]`` to ``u_axi.s_axi_rdata[27]``
======================================  ===========  ==========================================================

The buffers cost the buffered ports about 0.1 ns of their budgets; every
port budget holds. Own checks on round 1: scan shift through all eight
chains (5,064 flops) and the four-state reset check passed on the round's
routed netlist, the insertion delay is the base's (2.014 ns slow, 1.284
typical, 0.880 fast; the round touches no clock cell), and idle power is in
the table (``make eco-idle-power``). The kit's extra DRC rules found no
marker in the round's GDS (``drc_extra_eco1.rst``).

Views
-----

``make handoff-views handoff-agreement REVISION=eco120`` on round 1, with the
SPEF of eco1-full, gave 80 compared figures, all within 10 ps of the block:
the largest is 5.2 ps (``li_data[36]`` and ``li_data[1]``, late
clock-to-output at the slow corner). ``cnt_sof``'s setup time now reads
2.4 ps low at the slow corner and 0.7 ps low at the fast one, against 21.2
and 13.2 ps high in rel2. The release run rel3 made the tables again, equal
to these but for the run's path.

Across every timed port (245 ports, four figures each, not only the tables'
rows), 2 of 980 figures differ by more than 10 ps, against 4 in the base:
the hold time at the slow corner of ``cnt_valid`` (+19.4 ps) and
``cnt_data[16]`` (+10.2 ps), both pessimistic, on ports whose hold slack at
that corner is 0.85 ns or more. Setup times and clock-to-output agree within
5.5 ps on every port. The hold times of the 52 buffered inputs at the slow
corner read 2.1 to 19.4 ps high (median 3.2 ps, 15 of them over 8 ps),
where the base's read -18.7 to +10.0 ps (median -0.8 ps); the cause was not
traced. A probe on the block at the slow corner (the agreement script
with the delay from the port, the register's margin and the capture clock's
delay written out, on eco1-full's SPEF) rules out one reading, that the
0.95 early derate reaches the block's data path and not the view's hold
arc: that would make the views 40 to 54 ps low on these ports, not high.
A least-squares fit over the 128 timed inputs gives 7.7 ps per ns of data
delay and -2.2 ps per ns of clock delay, with residuals up to 15 ps
(``cnt_valid``). This is a weakness of the views that no compared row
shows.

The cause was traced after release 1.1 (commit 64a8647). The views are
written by the router's timer, which by default lets the inputs of a gate
that carry one signal switch together; sign-off's timer, which times the
block, takes each input alone. On ``cnt_valid``'s early path an
``sg13g2_a22oi_1`` (``remap17067``) takes a signal derived from the port on
one input and its complement on another, and the credit made it 99.2 ps
against 128.2 ps. On ``cnt_data[16]``'s path the same credit on
``remap17125`` lowered its output slew from 96.7 to 79.1 ps, and the next
gate was 6.5 ps faster. Rewritten with each input timed alone
(``tools/view_timer.tcl``), the slow view of round 1 gave ``cnt_valid``
+2.8 ps and ``cnt_data[16]`` +2.5 ps, and the 51 timed buffered inputs +2.1
to +2.8 ps (``scan_en`` is held by case analysis and not timed). Only input
hold times changed (34 of 128); setup times and clock-to-output moved by
less than 0.1 ps. The common +2 to +3 ps on every ``clk`` input is partly
the clock pin's slew in the wrapper (63.7 ps against the block's 61.4 ps,
about 1.1 ps); the rest, about 1 ps, was inferred by subtraction and not
isolated. The base's low readings (down to -18.7 ps on ``cnt_sof``) do not
change with the setting. They are likely the lumped port wire that raises
``cnt_sof``'s setup time by about as much (-18.7 against +21.2 ps at the
slow corner, -11.8 against +13.2 ps at the fast one), since a later edge at
the view's pin raises a setup time and lowers a hold time; this is reasoned
from the figures and was not traced. The
fast and typical corners were not probed; ``make handoff`` in release 1.2
writes every view with the setting. Counted again over rel3's figure files
(block against view, every timed port), the slow corner of release 1.1's
120 MHz views has a third figure over 10 ps, the hold time of
``cnt_data[0]`` at +10.05 ps, which the count above missed; it is one of
the buffered inputs that the setting brings under 2.8 ps.

130 MHz speed grade
===================

The 130 MHz grade starts from the 120 MHz revision's released layout, its
round 1, with that layout's sign-off parasitics (whole run
``release-eco120`` of rel3). It is timed and signed off with
``signoff/pcp_eco130.toml`` at ``clk`` 7.692 ns and ``clk_axi`` 15.384 ns,
with the workload at 7.692 ns. Its constraints are the base's with
``eco/pcp_func_130mhz.patch``: 3 % of each period is 0.231 and 0.462 ns,
under the specification's floors, so the floors bind (0.250 ns on ``clk``,
0.500 ns on ``clk_axi``). Frozen items and the 5 % budget count against the
base DEF, so the 120 MHz revision's 77 port buffers count too. The rounds run
in the same stage as the 120 MHz revision's (``make eco ECO_REVISION=eco130``),
with ``eco/eco130/roundN.tcl`` as round N's script.

=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========
Round  Commit    WNS slow     TNS slow  Hold slow    Hold fast    Std-cell power     Idle share    DRC    Cells       Share of     Verdict
                 (ns)         (ns)      (ns)         (ns)         idle / load (mW)                        changed     56,786
=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========
0      55334f1   -0.289       -3.27     +0.221       +0.054       not run (1)        not run (1)   0      77 (2)      0.136 %      FAIL (3)
1      1e45e87   +0.014       0         +0.221       +0.054       5.85 / 47.75       12.3 %        0      211 (4)     0.372 %      PASS (5)
=====  ========  ===========  ========  ===========  ===========  =================  ============  =====  ==========  ===========  ========

(1) Round 0's layout is the 120 MHz revision's, whose idle share at
8.333 ns is 12.3 %; the grade's power windows were run on round 1 only. (2)
The 120 MHz revision's port buffers, in sign-off's frozen check against the
base DEF. (3) ``SIGNOFF FAIL pcp-eco130: 29 passed; failed: slack,
record`` in the whole run eco130-0-full: 29 of 11,454 endpoints miss setup
at the slow corner, and the grade had no row in ``runs/signoff.csv`` yet.
Every other check passed, hold at every corner, port budgets, power, IR
drop, DRC and LVS among them. (4) 77 added by the 120 MHz revision and 98
resized by round 1, 36 of which the sizing put on another site, so that
sign-off's frozen check counts them as moved too (77 + 98 + 36); none
removed. (5) ``SIGNOFF PASS pcp-eco130: 30 passed`` in the whole run
eco130-1-full (``signoff run signoff/pcp_eco130.toml --record``), which
wrote the grade's rows of ``runs/signoff.csv``.

Round 0 of the grade
--------------------

The whole run eco130-0-full (``signoff run signoff/pcp_eco130.toml``, 8
threads) timed the released layout at 7.692 ns. The worst setup slack is
-0.289 ns and the total -3.27 ns over 29 endpoints; 77 endpoints lie under
+0.2 ns. ``make eco-paths ECO_REVISION=eco130 ECO_PATHS_ROUND=0
ECO_PATHS_RUN=build/signoff/eco130-0-full`` (``eco/report_paths.tcl``) sorts
them into three groups on the router's timing with that run's slow SPEF,
which read the worst endpoint 2.3 ps lower than sign-off:

============================================  =========  ===========  ===================================================================
Group                                         Failing    Worst (ns)   Worst path
============================================  =========  ===========  ===================================================================
``u_window``'s centre registers into both     26         -0.292       ``u_window.centre_e_q[54]`` to ``g_lane[1].u_lane.edge_sum[19]``
lanes' edge and centre sums
``u_pileup``'s rate path from ``factor_e``    2          -0.178       ``u_pileup.factor_e[5]`` to ``u_pileup.rate_n[15]``
Register bank's read data                     1          -0.225       ``u_regs.cmd_addr_q[4]`` to ``u_regs.ack_rdata_o[1]``
============================================  =========  ===========  ===================================================================

Each group's worst path, read stage by stage, starts with drivers of the
smallest size on long or wide nets:

- Window sums (30 cells). The centre register drives a chain of three
  ``sg13g2_inv_1`` that drive 222, 171 and 321 um of wire with six loads
  each, 1.35 ns of the path's 6.77 ns. The other 27 cells take 0.12 to
  0.34 ns each and drive nets of 3 to 144 um.
- Pile-up rate (35 cells). Two ``sg13g2_buf_1`` of the flow's repair drive
  eight loads each over 99 and 106 um, 0.69 ns, and three more gates of
  size 1 drive five or six loads each.
- Register read data (17 cells). Two ``sg13g2_inv_1`` drive 532 and 742 um
  (1.31 ns), and four ``sg13g2_o21ai_1`` of the read multiplexer each drive
  one load 114 to 420 um away (0.56 to 0.79 ns each): the multiplexer
  gathers registers that lie across the die.

On these three paths no net has more than eight loads, and each long wire
follows the distance between its cells, so the cause that they share is the
size of the cells that drive those wires, not a fan-out tree or a misplaced
cell. Only the worst path of each group was read stage by stage.

Round 1 of the grade
--------------------

Round 1 (``eco/eco130/round1.tcl``, with ``eco/eco130/path_cells.tcl``)
sizes cells along the failing paths and does nothing else. It lists every
setup endpoint below the stage's setup margin and, for the record, the
drivers of size 1 on the worst path to each one whose net is routed over
100 um or has five loads or more (26 drivers). The choice of sizes is then
left to the router's setup repair, restricted to sizing, with no buffering,
cloning, pin swaps, cell moves or clock-tree changes: it times each change
with the load that a larger input puts on the stage before, which a choice
cell by cell does not see. A first script that sized the listed drivers one
at a time, each to the size that gave the least total negative slack, sized
9 of them and left the worst slack at -0.203 ns, because a larger inverter
loads the one before it.

The setup margin is 25 ps (``ECO_SETUP_MARGIN_eco130`` in ``eco/eco.mk``).
``make correlate`` on round 0 (run eco130-0-full) read the 20 worst
endpoints 0.3 to 2.4 ps lower on the router's timer than sign-off, so the
timer itself needs no margin. The rerouted nets are extracted by the router,
and ``make correlate-own`` read one failing path 23.1 ps higher on the
router's own extraction than on sign-off's (the register bank's read data,
whose wires are the longest), while the others read 60 to 105 ps lower. A
trial of the round at a margin of 0 sized 79 cells, reached +0.003 ns in the
repair, -0.004 ns on the router's extraction after routing, and -0.0004 ns
at sign-off (timing part, run try130-r1d): it missed by 0.4 ps.

At 25 ps the repair sized 98 cells (92 up, 6 down; 10 of them among the 26
listed drivers, and 7 launch flops from ``sg13g2_sdfrbpq_1`` to ``_2``) and
reached +0.025 ns. The sizing put 36 of the larger cells on a nearby free
site, 11.0 um away at most and 4.2 um on average; the legalizer, with every
other cell locked, moved nothing more. The 267 nets of the sized cells were
routed again, and the router's check found no violation. The router's extraction then read +0.001 ns, and sign-off
+0.014 ns. Hold was not touched: the stage's hold repair found no violation,
and hold stays +0.221, +0.124 and +0.054 ns at the slow, typical and fast
corners. ``make eco-equivalence-step ECO_REVISION=eco130`` proved the round's
netlist equal to the 120 MHz revision's, register by register.

=================================  ==========  ==========  ===================================================================
Group                              Round 0     Round 1     Worst path after round 1
=================================  ==========  ==========  ===================================================================
Window sums                        -0.292      +0.014      ``u_window.g_issue[0].g_two_groups.coef_q[74]`` to ``g_lane[0].u_lane.edge_sum[29]``
Register read data                 -0.225      +0.034      ``u_regs.cmd_addr_q[4]`` to ``u_regs.ack_rdata_o[1]``
Pile-up rate                       -0.178      +0.086      ``u_pileup.factor_e[2]`` to ``u_pileup.rate_n[15]``
Other endpoints                    +0.045      +0.075      ``u_window.centre_k_q[38]`` to a lane's sum
=================================  ==========  ==========  ===================================================================

The slacks are the router's on each round's sign-off SPEF (eco130-0-full,
eco130-1-timing), ``make eco-paths``. After round 1, 27 endpoints lie under
+0.1 ns and 61 under +0.2 ns (51 and 77 at round 0).

.. image:: eco130_round1_cells.png

The picture (``make eco-cell-map ECO_REVISION=eco130``,
``scripts/eco_cell_map.py``, drawn from round 1 of the release run rel4,
whose DEF is the one signed off) shows the 98 sized cells over the die, the
macros in grey: 62 on their site in blue and the 36 that the sizing put on
another site in orange, with their shift. They lie in the core's middle
column: 92 above the line-buffer stack, between the upper calibration banks,
and six below the stack, among them ``u_pileup.factor_e[5]`` and the two
``sg13g2_buf_1`` of the pile-up rate path.

Sign-off of the grade
---------------------

The whole run eco130-1-full (``signoff run signoff/pcp_eco130.toml
--record``, 8 threads, on round 1's DEF) gave ``SIGNOFF PASS pcp-eco130: 30
passed``. Its frozen check judged the round against the base DEF: 77 cells
added, 98 resized, 36 moved, 0 removed, and no change to the ports, pins,
pin order, outline, logic, clock tree or the grid's top layers. It counts
786 nets rerouted against the base, where the stages routed 155 and 267:
detailed routing also reroutes neighbouring wires. The changed-cell goal
read 0.372 % (at most 5 %), and the goals on the periods 7.692 and
15.384 ns. Its equiv check proved every output, register, clock, reset and
macro input equal to the synthesized netlist, and its rtl check passed with
the same note as the 120 MHz revision's: 406 of 18,412 compare points rest
on 20,000 random cycles and not on a proof. Against round 0, the cell area
rose from 800,726 to 801,000 um2, the wire length from 3,709,023 to
3,709,180 um, and the workload's power from 50.47 to 50.49 mW.

============================================  ===========  ==============================================================
Path                                          Slack (ns)   Endpoints
============================================  ===========  ==============================================================
Register to register, slow corner             +0.014       ``u_window.g_issue[0].g_two_groups.coef_q[74]`` to ``g_lane[0].u_lane.edge_sum[29]``
Input port (counts), slow corner              +0.820       ``cnt_sof`` to ``u_input.early_count_q[7]``
Output port (line integrals), slow corner     +0.902       ``u_output.read_ptr_q[0]`` to ``li_data[36]``
Hold, fast corner                             +0.054       ``u_regs.ack_rdata_o[27]`` to ``u_axi.s_axi_rdata[27]``
============================================  ===========  ==============================================================

Own checks on round 1, each on the round's routed netlist or layout:

=========================================  ============================================================
Check                                      Result
=========================================  ============================================================
Scan shift (``make eco-scan-shift``)       8 chains, 5,064 flops, no mismatch
Four-state reset (``make eco-xcheck``)     no unknown control output in 400 cycles
Insertion delay                            2.015 ns slow, 1.284 typical, 0.880 fast (limit 3.0 ns)
Idle power (``make eco-idle-power``)       5.85 of 47.75 mW, 12.26 % (limit 15 %)
Equivalence step                           equal to the 120 MHz revision's round 1
Port wires (``make eco-port-wires``)       none over 210 um; longest 204.9 um
=========================================  ============================================================

The release run rel4 (``runs/signoff_release4.rst``) rebuilt round 1 of the
grade from a clean clone of commit 3b15a32, through the 120 MHz revision's
round 1 and that revision's whole run, and signed it off with ``--release``:
``SIGNOFF PASS pcp-eco130: 31 passed`` (the 30 above and the lock check),
with every figure of the record equal to eco130-1-full's and every own check
passed again.
