=====================================
Whole sign-off run full3 (9f122fd)
=====================================

``signoff run signoff/pcp.toml -j 8 --record`` on commit 9f122fd, whose layout
adds two changes to that of full2: the clock gates of the register bank's
coefficients and counters (commit 9f720d6, for idle power) and a Metal1
keep-out of 0.5 um round every macro (commit 91c28ff, for M1.e). The run
took 27 minutes and ended::

    PASS  drc          3 of 3 items passed, 1423 s
    PASS  lvs          11 of 11 items passed, 1442 s
    SIGNOFF PASS pcp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below beside those of full2. ``runs/signoff.csv``
holds the recorded set of full3.

======================================  ==========================  ==========================
Figure                                  full2 (c96fd3a)             full3 (9f122fd)
======================================  ==========================  ==========================
Verdict                                 FAIL (drc)                  PASS
Setup slack, slow corner, 115 MHz       +1.150 ns                   +0.636 ns
Hold slack, slow / typical / fast       +0.230 / +0.111 / +0.044    +0.219 / +0.117 / +0.035
Clock latency (mean, slow)              1.843 ns                    1.986 ns
Clock skew                              0.170 ns                    0.231 ns
Port skew                               0.075 ns                    0.102 ns
Synthesized cells (logic cells)         48,211 (46,701)             48,215 (46,864)
Placed cells                            56,991                      57,259
Standard-cell area                      804,189 um2                 804,420 um2
Power, full-load window, typical        50.28 mW                    45.14 mW
Static IR drop                          1.26 mV, 0.10 %             1.07 mV, 0.09 %
DRC markers, router violations          3, 0                        0, 0
Global-route overflow (flow)            18 tracks                   674 tracks
======================================  ==========================  ==========================

The gating change moved the placement, which cost 0.5 ns of setup slack and
raised the global-route overflow to 674 tracks; detailed routing still closed
with no violation. The project's own checks on the same layout:

- ``make insertion-delay`` on the run's parasitics: largest arrival 2.139 ns
  at the slow corner (SRAM clock pins 1.695 ns), 1.380 ns typical, 0.965 ns
  fast, against 3.0 ns. Passed.
- ``make idle-power``: standard cells 5.128 mW idle against 42.72 mW at full
  load (typical corner), 12.0 % against 15 %. Passed. On the layout of
  c96fd3a, before the gates, the ratio was 20.8 % (9.94 of 47.86 mW).
- Scan shift through all eight chains (5,064 flops), four-state reset check,
  floorplan and scan targets, equivalence of the placed netlist and the early
  sign-off run passed in the CI run of commit 8114f09, which places the same
  netlist.

Not run: the kit's extra DRC rules and density rules (left out above 10,000
cells, as at a release).
