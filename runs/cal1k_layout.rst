===========================================================
Runs cal1k-s1 and cal1k-1 to cal1k-13: the cal1k derivative
===========================================================

The cal1k derivative (``LAYOUT=cal1k``, specification section 12) was
synthesized and laid out at 120 MHz on 8 threads. Runs cal1k-1 to cal1k-12
were made from the session's working tree ahead of commit 252dd6e, each
with the change that the table names, and cal1k-13 from the settings of
that commit. Overflow is the flow's own count against the derated capacity
of ``flow/fastroute.tcl`` and ``flow/global_route.tcl``: first after the
first global route, then at the end of the global-route stage, after its
repair and incremental routes, which is the state that detailed routing
starts from.

Synthesis
=========

The derivative's own synthesis (cal1k-s1) with the compact derivative's
recipe gave 43,398 cells with the seven macros (43,391 without, sign-off's
count), 4,819 registers and 297 inferred clock gates, with 0.599057 mm2 of
standard cells, buffers aside. Its estimate of the layout missed the clock
by 0.022 ns, on the path from a bank macro's ``A_DOUT`` to its capture
register, the path that section 12.7 plans as the critical one.

Cause and fixes
===============

With the stack against the east core edge, as in the compact derivative
(cal1k-1), the first route ended 24 tracks over, 20 of them on vertical
edges at the window channel's east end (x 2,000 to 2,062 um). The pin
script had put some line-integral pins at the channel's end, an edge
interval between lines 0 and 1, and their wires crowded the channel. With no
pins there (cal1k-2) the overflow rose to 519 tracks, all on vertical edges
in the core margin beside the stack (``cal1k_c2_congestion.png``). The
output unit's cells stand above and below the stack, next to their pins,
and the 32 nets between the two groups that the router led past the
stack's east end had only the 20 um margin.

.. image:: cal1k_c2_congestion.png

A gap of 40 um between the stack and the east edge (cal1k-3) left 37 tracks,
now in the gap at the height of line 0, where the pin script placed 28 pins
beside the stack because it no longer saw it as standing against the edge.
With the stack counted up to 50 um from the edge (cal1k-4) and a gap of 80
um (cal1k-5), one track remained, at the stack's lower west corner. A cap
of 30 % on the passage below the stack (cal1k-6) and raising the stack by
20 um (cal1k-8) did not remove it. The stack's west face on a gcell edge
(cal1k-7) and its row chosen so that its outer edges and the window
channel's edges lie at most 1.18 um from gcell edges (cal1k-10) moved it
to the upper west corner. The review's findings C1, C2 and C5 went into
cal1k-10 as well: the 256 read-data nets kept from repair, the read-capture
guard after the tree, and the stack counted up to 100 um from the edge, so
that no pin stands beside it (cal1k-9 had 28 again after the gap grew). A
cap of 30 % on the squares at the stack's two west corners, where the
window's nets turn between the band and the passages (cal1k-12), ended
global routing with no overflow: the first route's extra iterations
cleared the last 3 tracks, and the repairs' incremental routes left none.
Detailed routing then closed with no violation (cal1k-13).

The first picture shows cal1k-13's placement by unit at global route, with
no overflowing edge to mark (``scripts/congestion_map.py`` with an empty
marker list, since the router wrote no congestion report), and the second
the routed layout (``make route-image``).

.. image:: cal1k_congestion.png

.. image:: cal1k_routed.png

Runs
====

The table lists each run with its change against the run it names.

==========  ===============================================================  =========  ======  =====================================
Run         Change                                                           First      End     Result
                                                                             route      of GRT
==========  ===============================================================  =========  ======  =====================================
cal1k-1     the derivative's netlist, stack against the east edge                   24       1  global route
cal1k-2     cal1k-1, no pins in edge intervals under 100 um                        519     483  routed, not taken
cal1k-3     cal1k-2, stack 40 um from the east edge                                 37      37  global route
cal1k-4     cal1k-3, stack cuts the pin intervals up to 50 um from the edge         21      12  global route
cal1k-5     cal1k-4, stack 80 um from the edge                                       1       1  global route
cal1k-6     cal1k-5, 30 % cap in the passage below the stack                         2       1  global route, not taken
cal1k-7     cal1k-5, stack's west face on a gcell edge                               3       1  global route
cal1k-8     cal1k-7, stack 20 um higher                                              5       3  global route, not taken
cal1k-9     cal1k-7                                                                  3       1  routed; cal1k-full1: 29 passed (1)
cal1k-10    cal1k-9, C1, C2, C5, stack's outer edges near gcell edges                1       1  global route
cal1k-11    cal1k-10                                                                 1       1  routed
cal1k-12    cal1k-11, 30 % cap at the stack's west corners                           0       0  global route (own folder)
cal1k-13    cal1k-12, the derivative's settings (commit 252dd6e)                     0       0  cal1k-full3 and -full4, SIGNOFF PASS
==========  ===============================================================  =========  ======  =====================================

(1) The frozen check could not read the base's DEF without the 512x64
macro's LEF (review C3), and the record had no rows yet. The read capture
kept +0.528 ns behind a repair buffer on every ``A_DOUT`` net (review C2).

Worst paths
===========

The paths below come from ``make read-capture-timing LAYOUT=cal1k`` on
cal1k-13 with the parasitics of the whole run cal1k-full4, one corner a
session, with the 5 % derates and the clocks as built.

==============================  ===========  ===========  ===========  ===========  ============
Path, slack in ns               Bank 0       Bank 1       Bank 2       Bank 3       Registers
==============================  ===========  ===========  ===========  ===========  ============
Read capture, setup, slow       +0.634       +0.653       +0.647       +0.693       --
Read capture, hold, fast        +2.276       +2.286       +2.282       +2.271       --
Worst register path, setup      --           --           --           --           +0.559
Worst hold (macro input), fast  --           --           +0.039 (1)   --           +0.040 (2)
==============================  ===========  ===========  ===========  ===========  ============

(1) From ``u_cal.g_bank[2].din_q[14]`` into the macro's ``A_DIN[14]``,
whose hold requirement at the fast corner is 0.362 ns.
(2) Into ``u_axi.s_axi_rdata[11]`` in the ``clk_axi`` group.

The read capture of bank 0 at the slow corner, stage by stage::

       Delay     Time   Description
    -----------------------------------------------------------
       0.000    0.000   clock clk (rise edge)
       0.000    0.000   clock source latency
       0.025    0.025 ^ clk (in)
       0.135    0.160 ^ clkbuf_0_clk/X (sg13g2_buf_16)
       0.206    0.365 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)
       0.216    0.582 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
       0.178    0.760 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_2)
       0.173    0.933 ^ u_cal.g_bank[0].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.134    1.067 ^ clkbuf_leaf_0__00459_/X (sg13g2_buf_2)
       0.000    1.068 ^ u_cal.g_bank[0].u_mem.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
       7.693    8.761 ^ u_cal.g_bank[0].u_mem.u_macro/A_DOUT[41] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
       0.001    8.762 ^ u_cal.g_bank[0].data_q[41]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                8.762   data arrival time
    
       8.333    8.333   clock clk (rise edge)
       0.000    8.333   clock source latency
       0.023    8.356 ^ clk (in)
       0.122    8.477 ^ clkbuf_0_clk/X (sg13g2_buf_16)
       0.186    8.664 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)
       0.196    8.859 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
       0.161    9.021 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_2)
       0.156    9.177 ^ u_cal.g_bank[0].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.144    9.322 ^ clkbuf_1_0_0__00459_/X (sg13g2_buf_4)
       0.171    9.493 ^ clkbuf_2_0_0__00459_/X (sg13g2_buf_2)
       0.224    9.717 ^ clkbuf_3_1__f__00459_/X (sg13g2_buf_2)
       0.165    9.882 ^ clkbuf_leaf_10__00459_/X (sg13g2_buf_8)
       0.002    9.883 ^ u_cal.g_bank[0].data_q[41]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
      -0.250    9.633   clock uncertainty
       0.089    9.722   clock reconvergence pessimism
      -0.326    9.396   library setup time
                9.396   data required time
    -----------------------------------------------------------
                9.396   data required time
               -8.762   data arrival time
    -----------------------------------------------------------
                0.634   slack (MET)

The macro's ``A_CLK`` hangs one buffer behind the bank's gate and the
capture register three buffers further down, so the register is clocked
0.48 ns after the macro, which the read needs. The worst register path is
the window's corner sums into a lane's ``corner_sum`` (``u_window.centre_k_q[50]`` to ``g_lane[0].u_lane.corner_sum[20]``, +0.559 ns, sign-off's worst setup), and the
worst hold is on the window's registers at the fast corner (+0.039 ns, the hold into bank 2's data input above).

Sign-off and own checks
=======================

The whole run cal1k-full3 on cal1k-13 with ``--record`` gave ``SIGNOFF PASS
pcp-cal1k``, 30 passed, and wrote the derivative's rows of
``runs/signoff.csv``. The layout was then remade by the flow with the same
DEF (SHA-256 ``197495291a85e50f...``), so the whole run cal1k-full4 judged it
again: ``SIGNOFF PASS pcp-cal1k``, 31 passed, record 21 of 21 items, in 14
minutes on 8 threads. The own checks ran on cal1k-13 with cal1k-full4's
parasitics and all passed.

=========================================  ==========================================================
Check or figure                            Result
=========================================  ==========================================================
Setup at 120 MHz, slow, typical, fast      +0.559, +2.362, +3.093 ns (TNS 0)
Hold, slow, typical, fast                  +0.103, +0.077, +0.039 ns
Die, core, placed utilization              2,935,833 um2, 2,041.92 x 1,364.58 um, 69.98 %
Cells                                      43,391 synthesized, 50,819 placed, 742,783 um2
Wire                                       2,930,785 um
Static IR drop                             1.40 mV (0.116 %)
DRC, LVS, antennas                         0, pass, 0
Floorplan check                            passed (64.83 % at the floorplan, base's pin order)
Placed against RTL, routed against placed  equivalent (exit 0), both
Scan shift on the routed netlist           8 chains, 4,819 flops, no mismatch
Four-state reset check                     passed on RTL and on the routed netlist
Insertion delay, slow, typical, fast       1.876, 1.205, 0.820 ns (limit 3.0 ns)
Port wires                                 none over 210 um, longest 99.1 um (``cnt_data[41]``), 76 port buffers
Read capture, routed netlist               256 ``A_DOUT`` pins, each to its capture register alone
Store's unit testbench                     passed
Standard-cell power, full load and idle    35.212 mW and 2.1315 mW, 6.05 % (``make idle-power``)
Macros' power, full load                   2.913 mW (power check, typical corner)
=========================================  ==========================================================

The kit's extra DRC rules ran on cal1k-13's GDS in a run of their own
(``drc_extra_cal1k.rst``).

Power
=====

Full-load standard-cell power is 35.212 mW, against the compact
derivative's 35.248 mW on the same workload, window and check (its release
run rel6), so it is not above it, by 0.036 mW. Registers and the clock tree
draw about the same; the store has 245 fewer registers, and the wire is
14 % shorter. Idle is 6.05 % of full load.

The macros draw 2.913 mW in the power check against 2.527 mW (+0.386 mW,
+15 %). The line buffers are unchanged (0.696 to 0.698 mW each); each bank
draws 0.206 mW against 0.110 mW for a CAL and AIR pair (+87 %). The cause
is in the check's figure for a macro and in the read energy. In the
full-load window both layouts clock each bank's macros 34 million times a
second (``A_CLK``), and ``A_MEN`` is high 25.0 % of the time on a 1024x64
macro, against 16.7 % on a CAL macro and 8.3 % on an AIR macro. The check's
figure follows the clock rate times the Liberty's read energy times the
probabilities of ``A_MEN`` and ``A_REN`` taken together (0.0625 against
0.0278 and 0.0139), which gives 0.196 mW against 0.065 and 0.033 mW, as it
reports. The reads themselves are the same in number, three a slot (120
million a second at full load), and cost 91.8 pJ against 68.9 pJ in the
kit's typical Liberty, so the calibration macros' read energy rises from
8.27 to 11.02 mW (+2.75 mW, +33 %). The check's macro figure is therefore
well under the read energy in both layouts, and its rise of 87 % a bank
comes from one macro holding the enable for all three reads.
