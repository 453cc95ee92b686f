=====================================
Whole sign-off run full4 (8d90a7b)
=====================================

``signoff run signoff/pcp.toml -j 8 --record -D work=build/r18`` on the layout
of run r18, built by ``make gds final-def WORK_HOME=build/r18`` from the
committed settings of b885238 (line-buffer stack 65 um below the band's
middle, placement density 0.72). The run took 25 minutes and ended::

    PASS  ir           2 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1283 s
    SIGNOFF PASS pcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below beside those of full3. ``runs/signoff.csv``
holds the recorded set of full4.

======================================  ==========================  ==========================
Figure                                  full3 (9f122fd)             full4 (r18, 8d90a7b)
======================================  ==========================  ==========================
Verdict                                 PASS                        PASS
Setup slack, slow corner, 115 MHz       +0.636 ns                   +0.703 ns
Hold slack, slow / typical / fast       +0.219 / +0.117 / +0.035    +0.221 / +0.124 / +0.054
Clock latency (mean, slow)              1.986 ns                    1.864 ns
Clock skew                              0.231 ns                    0.144 ns
Port skew                               0.102 ns                    0.083 ns
Synthesized cells (logic cells)         48,215 (46,864)             48,215 (46,864)
Placed cells                            57,259                      56,786
Standard-cell area                      804,420 um2                 799,608 um2
Wire length                             3.951 m                     3.708 m
Power, full-load window, typical        45.14 mW                    44.60 mW
Static IR drop                          1.07 mV, 0.09 %             1.00 mV, 0.08 %
DRC markers, router violations          0, 0                        0, 0
Global-route overflow (flow)            648 tracks                  3 tracks
======================================  ==========================  ==========================

The record check was not applicable, since ``--record`` writes the file
instead of comparing with it. The project's own checks on this layout are
listed in the README with the runs that made them. Not run: the kit's extra
DRC rules (left out above 10,000 cells, as at a release; run separately with
``signoff/pcp_drc.toml``) and its density rules (the block has no metal fill).
