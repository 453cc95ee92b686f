=====================================
Whole sign-off run full2 (c96fd3a)
=====================================

``signoff run signoff/pcp.toml -j 8 --record`` on commit c96fd3a, which
spaced the line buffers, buffered the scan ports and took global-route
overflow from 281 to 18 tracks. The run took 30 minutes and ended in
SIGNOFF FAIL with one failed check::

    FAIL  drc          3 of 4 items passed, 1536 s
          fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines if, at least one
          line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
          at (160.56, 1334.16), (130.80, 1334.16), (2088.72, 1334.16) in pcp_top
    SIGNOFF FAIL pcp (not signed off): 28 passed; failed: drc; not applicable:
          frozen, rebuilt, levels, faults, record

The three markers lie on the top edges of the AIR macros of banks 0 and 1
(y = 1,334.06 um), each between the macro's own Metal1 and a Metal1 signal wire
0.20 um above it. The router's checker passed them, because the macro's
abstract gives no Metal1 spacing table for its edge. ``flow/macro_keepouts.tcl``
now keeps Metal1 0.5 um clear of every macro; the markers from full1 (M2.b and
NW.b1 along the abutted line buffers) are gone.

The main figures of the run are listed below; ``runs/signoff.csv`` holds the
recorded set.

======================================  ==========================
Figure                                  full2
======================================  ==========================
Setup slack, slow corner, 115 MHz       +1.150 ns
Hold slack, slow / typical / fast       +0.230 / +0.111 / +0.044 ns
Clock latency (mean, slow)              1.843 ns
Clock skew                              0.170 ns
Clock slew at typical                   62 ps
Port skew                               0.075 ns
Synthesized cells (logic cells)         48,211 (46,701)
Placed cells                            56,991
Standard-cell area                      804,189 um2
Utilization                             56.1 %
Power, full-load window, typical        50.28 mW (2.42 mW macros)
Static IR drop                          1.26 mV, 0.10 %
Router violations, DRC markers          0, 3
Lines and branches covered              100 %, 100 %
Mutants caught, all / control           100 %, 95 %
======================================  ==========================

Not run in this whole run: the kit's extra DRC rules (left out above 10,000
cells, as at a release), the density rules, and timing at 120 MHz. The
project's own checks ran on the same layout: insertion delay passed (largest
1.98 ns at the slow corner), and idle power missed its target (20.8 % of full
load; fixed for full3, see ``signoff_full3.rst``).
