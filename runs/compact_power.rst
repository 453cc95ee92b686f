==========================================================
Runs pw1 to pw9: power recovery of the compact derivative
==========================================================

Release 1.3's derivative drew 44.92 mW of standard-cell power at full load
(run rel5), against a target of at most 40.4 mW. The breakdown of rel5's
power runs (``scripts/power_breakdown.py``, specification section 11.1)
showed half of it in registers, 19.4 of their 20.8 mW of internal power
being clock edges, while 3,280 registers load through an enable. The base's
synthesis had inferred one register-level gate, because the reset ports'
path exceptions reach every register with a clear and an enable under an
exception keeps its multiplexer. The plan (specification, section 11) and
its review (design review, section 5, rows P1 to P12) preceded the first
layout. All runs are at 120 MHz, 8 threads, ``LAYOUT=compact``.

Synthesis
=========

The derivative is synthesized on its own from the same RTL at 8.333 ns,
with the reset ports timed as inputs (``constraints/pcp_synth_compact.sdc``)
and the base's gate settings. The banks' registers and the coefficient and
counter registers keep their multiplexers (review P2 and P8). The base's
synthesis, rebuilt with the changed interface constraints, gave a netlist
equal byte for byte to release 1.3's.

The table compares the two netlists, each from its synthesis log and the
floorplan's count.

==================================  ====================  ======================
Figure                              Base (rel5)           Derivative (pw8)
==================================  ====================  ======================
Period                              8.696 ns              8.333 ns
Clock gates (RTL and inferred)      11 and 1              11 and 297
Bits behind inferred gates          4                     2,202
Cells, synthesis, macros included   48,226                43,646
Standard cells, buffers aside       644,687 um2           615,893 um2
Four-state reset check              passed                passed (400 cycles)
==================================  ====================  ======================

Both cell counts include the 11 SRAM macros, as the synthesis log counts
them. Sign-off's size check counts the same netlists without the macros,
which gives the 48,215 and 43,635 cells of the sign-off record and the
README (the derivative's from rel6, whose synthesized netlist equals pw10's
by SHA-256).

Placement
=========

The first layout (pw1) kept every layout setting of release 1.3 and ended
global routing 308 tracks over, on the horizontal edges at the west mouth of
the passage below the line-buffer stack (``compact_pw1_congestion.png``).
Line 2's 56 capture registers and its address registers now stood along the
macro's pins in that passage (x 1,333 to 2,035 um), where release 1.3 had
placed them west of it, beside the window's logic, and every wire between
them passed the mouth. Placement densities from 0.64 to 0.80 (pw2 to pw7)
moved the overflow between 4 and 347 tracks with no order in it, and were
not taken. A cap of 30 % on the cells in the passage (``MACRO_PASSAGE_DENSITY``
in ``flow/macros.tcl``) at the derivative's density of 0.68 keeps the
registers west of the passage and ended at 1 track (pw8).

.. image:: compact_pw1_congestion.png

The routed layout at pw8's settings failed sign-off's fan-out check once,
on the first delay buffer of ``s_axi_aclk``: the tree builder hung the
AXI4-Lite front end's five clock gates on the port's net beside its four
first buffers, nine loads, which the port may drive and a buffer may not.
``flow/cts_post.tcl`` now splits such loads between two buffers ahead of the
delay buffers. The base's root has eight loads or fewer, so its layout is
unchanged. With the split, the global route ends 2 tracks over, one track
each on two gcell edges: a vertical one at the stack's west face beside
line 1 (x 1,368 um, y 684 um) and a horizontal one at the west mouth of bank
3's channel under its AIR macro (x 1,404 um, y 281 um), where 7 of the 23
nets are that bank's AIR capture registers (``compact_power_congestion.png``).
Detailed routing closes with no violation.

.. image:: compact_power_congestion.png

=====  =================================================================  ==========  =====================
Run    Change                                                             Overflow    Result
=====  =================================================================  ==========  =====================
pw1    the derivative's own netlist, release 1.3's settings                      308  global route
pw2    pw1, placement density 0.64                                               347  global route
pw3    pw1, placement density 0.72                                               105  global route
pw4    pw1, placement density 0.76                                                 4  routed, 35.18 mW
pw5    pw1, placement density 0.80                                                 7  global route
pw6    pw1, placement density 0.74                                               174  global route
pw7    pw1, placement density 0.78                                                25  global route
pw8    pw1, 30 % cap in the passage below the stack                                1  routed, 35.39 mW (1)
pw9    pw4, 30 % cap in the passage below the stack                                4  global route
pw10   pw8, clk_axi root split (the derivative's layout)                           2  compact-full3
=====  =================================================================  ==========  =====================

(1) Sign-off's fan-out check failed on the clk_axi root (nine loads).

Power
=====

The table gives each group of standard cells in mW, at the typical corner,
from ``make idle-power LAYOUT=compact`` on rel5's layout and on pw10's.

=================================  ============  ============  ==========  ============  ============
Group                              rel5 load     pw10 load     Change      rel5 idle     pw10 idle
=================================  ============  ============  ==========  ============  ============
Clock root and tree buffers        9.125         6.302         -2.823      2.014         1.165
Clock gates                        0.045         1.145         +1.100      0.021         0.134
Registers                          22.405        15.752        -6.653      3.132         0.789
Combinational logic                9.853         9.520         -0.333      0.012         0.017
Timing-repair cells                3.274         2.317         -0.957      0.007         0.001
Hold buffers                       0.056         0.036         -0.020      0.001         0.000
Port buffers and port cells        0.165         0.177         +0.012      0.000         0.000
Total                              44.923        35.248        -9.675      5.188         2.106
=================================  ============  ============  ==========  ============  ============

Full load falls by 21.5 % to 35.25 mW, 5.15 mW under the target, and idle to
2.11 mW, 5.97 % of the new full load. By unit, the window loses 2.70 mW, the
output unit 2.50 mW, the pile-up engine 1.02 mW, the input unit 0.79 mW and
the calibration store's common registers 0.61 mW, while the lanes, whose
registers have no enable, are unchanged within 0.16 mW. The clock network
falls from 9.17 to 7.45 mW with the 308 gates in it.

Lever 1 alone met the target, so the clock tree's cells, the repair margin
and a post-route recovery stage (levers 2 to 4) were not tried. The figures
are the power table's, which charges a held register about twice the kit's
clock-pin energy (review P12), so the physical saving of the gates may be
smaller than the check shows.

Not done
========

The later RTL change of section 11.5 (enables for the lanes' pipeline
registers) is listed, not made. Global routing still ends 2 tracks over,
as in release 1.3, against the rule of none.
