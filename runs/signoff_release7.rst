========================================================================
Release 1.5: make signoff and make handoff from a clean clone (rel7)
========================================================================

Release 1.5 is commit 97096cd. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-22, from 00:56 UTC. ``make signoff`` took 96 minutes (5,744 s in
its 47 steps), until 02:31, and ended::

    Passed: layout signoff-full check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final insertion-delay idle-power eco-eco120 signoff-eco120 eco-idle-power-eco120 eco-insertion-delay-eco120 eco-scan-shift-eco120 eco-xcheck-eco120 eco-equivalence-step-eco120 eco-port-wires-eco120 eco-eco130 signoff-eco130 eco-idle-power-eco130 eco-insertion-delay-eco130 eco-scan-shift-eco130 eco-xcheck-eco130 eco-equivalence-step-eco130 eco-port-wires-eco130 layout-compact signoff-compact check-floorplan-compact equivalence-compact equivalence-routed-compact scan-shift-final-compact xcheck-final-compact insertion-delay-compact idle-power-compact port-wires-compact layout-cal1k signoff-cal1k check-floorplan-cal1k equivalence-cal1k equivalence-routed-cal1k scan-shift-final-cal1k xcheck-final-cal1k insertion-delay-cal1k idle-power-cal1k port-wires-cal1k store-test-cal1k read-capture-cal1k
    Failed: none
    Not run: none
    RELEASE PASSED

Layouts
=======

The four released layouts' DEFs keep their SHA-256, and the base's
synthesized netlist keeps release 1.3's (``87e32c04...``), although the
floorplan's grid, pin and outline scripts, the flow's stage settings and
the tree hooks changed for the cal1k derivative:

- Base, ``6_final.def``: SHA-256
  ``6d9b610665b14ad08b76783ac641aa3ec346f77229e3b7e33c43ed6062911ffd``.
- 120 MHz revision, round 1, ``6_final.def``: SHA-256
  ``02e9b6d37d05cb41d34468a730d05b5d25bd34e2995730888f9057b232d1310e``.
- 130 MHz grade, round 1, ``6_final.def``: SHA-256
  ``bcb7d72e5e7939f7638aa295da2c1377fa35111c7d130520e609cbf116750af8``.
- Compact derivative, ``6_final.def``: SHA-256
  ``283884163103c8a461fc49091ae77eac96d1b0ba12312d586a277a173145a4eb``.

Before rel7 the same four were rebuilt in the project's checkout with the
release commit's flow (the base and the compact derivative from synthesis,
each ECO revision's round from the base's or the 120 MHz revision's layout
and parasitics) and had the same digests.

The cal1k derivative's DEF has the SHA-256
``197495291a85e50f31861751ded5fce4efacaddaecbf0870f7e83b1b83fbc7d6``, the
same as that of run cal1k-13 built in the project's checkout, which the
whole runs cal1k-full3 and cal1k-full4 judged and on which the kit's extra
DRC rules ran (``drc_extra_cal1k.rst``); the two GDS are equal but for the
dates (``scripts/gds_digest.py``).

Steps
=====

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
layout                          110       RTL to merged GDS and DEF
signoff-full                    777       ``SIGNOFF PASS pcp: 30 passed; not applicable: frozen, rebuilt,
                                          levels, faults``; lock: 3 of 3 items, record 21 of 21
check-floorplan                 1         passed
equivalence                     10        placed netlist equal to the RTL
equivalence-routed              2         routed netlist equal to the placed one, register by register
scan-shift-final                31        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final                    0         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay                 20        2.014 ns slow, limit 3.0 ns
idle-power                      225       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco-eco120                      15        round 1, DEF as release 1.2's
signoff-eco120                  742       ``SIGNOFF PASS pcp-eco120: 31 passed; not applicable: rebuilt,
                                          levels, faults``
eco-idle-power-eco120           243       5.403 of 44.059 mW at 120 MHz, 12.26 %
eco-insertion-delay-eco120      21        2.014 ns slow, as the base
eco-scan-shift-eco120           31        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco120               1         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco120     1         round 1's netlist equal to the base's routed netlist
eco-port-wires-eco120           1         none over 210 um after round 1; longest 204.9 um
eco-eco130                      15        round 1, DEF as release 1.2's
signoff-eco130                  762       ``SIGNOFF PASS pcp-eco130: 31 passed; not applicable: rebuilt,
                                          levels, faults``
eco-idle-power-eco130           220       5.853 of 47.752 mW at 130 MHz, 12.26 %
eco-insertion-delay-eco130      20        2.015 ns slow, same tree
eco-scan-shift-eco130           31        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco130               0         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco130     1         round 1's netlist equal to the 120 MHz revision's round 1
eco-port-wires-eco130           1         longest 204.9 um
layout-compact                  140       the derivative's own synthesis and flow to merged GDS and DEF
signoff-compact                 801       ``SIGNOFF PASS pcp-compact: 31 passed; not applicable: rebuilt,
                                          levels, faults``; lock 3 of 3, record 21 of 21
check-floorplan-compact         2         passed
equivalence-compact             10        placed netlist equal to the RTL, clock gates as enables
equivalence-routed-compact      2         routed netlist equal to the placed one, register by register
scan-shift-final-compact        28        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final-compact            0         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay-compact         18        1.825 ns slow, limit 3.0 ns
idle-power-compact              250       2.106 of 35.248 mW at 120 MHz, 5.97 % (limit 15 %)
port-wires-compact              0         none over 210 um
layout-cal1k                    122       the derivative's own synthesis and flow to merged GDS and DEF
signoff-cal1k                   799       ``SIGNOFF PASS pcp-cal1k: 31 passed; not applicable: rebuilt,
                                          levels, faults``; lock 3 of 3, record 21 of 21
check-floorplan-cal1k           2         passed (64.83 % at the floorplan, the base's pin order, no pin
                                          beside the stack)
equivalence-cal1k               11        placed netlist equal to its RTL, clock gates as enables
equivalence-routed-cal1k        1         routed netlist equal to the placed one, register by register
scan-shift-final-cal1k          28        8 chains, 4,819 flops, no mismatch (routed netlist)
xcheck-final-cal1k              0         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay-cal1k           17        1.876 ns slow, limit 3.0 ns
idle-power-cal1k                231       2.132 of 35.212 mW at 120 MHz, 6.05 % (limit 15 %)
port-wires-cal1k                0         none over 210 um, longest 99.1 um
store-test-cal1k                0         the store against its memory model
read-capture-cal1k              1         256 read-data pins, each to its capture register alone
==============================  ========  ==================================================================

The four released layouts
=========================

The base, the 120 MHz revision, the 130 MHz grade and the compact derivative
stay signed off, unchanged: each whole run with ``--release`` gave SIGNOFF
PASS, with the lock check passed on the clone and the record check passed,
and every own check passed. Every figure equals rel6's: setup +0.703,
+0.352, +0.014 and +0.610 ns, hold at the fast corner +0.054, +0.054, +0.054
and +0.044 ns, standard cells at full load 42.18, 44.06, 47.75 and
35.25 mW.

Cal1k derivative
================

The cal1k derivative is signed off by this run. Its whole run with
``--release`` gave ``SIGNOFF PASS pcp-cal1k: 31 passed``: the lock check
(3 of 3 locked files equal, the derivative's limits among them), the record
check against the rows that cal1k-full3 wrote (21 of 21), the goals (6,144
cycles a view, at most 6,144; 2,935,833 um2 of die, at most 2,960,000) and
the frozen check (the ports and their order on each edge against the base's
DEF). Every figure equals cal1k-full4's: setup +0.559 ns at 120 MHz at the
slow corner, on ``u_window.centre_k_q[50]`` to
``g_lane[0].u_lane.corner_sum[20]``; hold +0.103, +0.077 and +0.039 ns at
the slow, typical and fast corners; 38.12 mW at full load, of which
2.91 mW in the macros and 35.21 mW in standard cells; IR drop 1.40 mV
(0.116 %); 43,391 synthesized and 50,819 placed cells, 742,783 um2 of
cells, 69.98 % placed utilization, 2,930,785 um of wire; 0 DRC markers, LVS
passed. The rtl check passed with 400 of 16,549 compare points resting on
20,000 random cycles and not on a proof. The mutants check caught 30 of 30
and 18 of 20 in control; the survivors are 102, which the store's unit
testbench kills (``make store-test``, a release step), and 110, which
survives in every layout. No timing exception was added for the
derivative: it takes the 120 MHz revision's constraints.

Hand-off
========

``make handoff`` took 6 minutes (388 s) and wrote the views of all five
layouts, the cal1k derivative's in ``build/pcp-cal1k/handoff/cal1k/``. Each
SPEF is the one that the layout's whole run extracted (the cal1k
derivative's three are ``cmp``-equal to those of
``build/signoff/release-cal1k``). The agreement tables compare 40 figures a
layout at the slow and fast corners. The cal1k derivative's agree within
3.7 ps (slow corner, from -2.1 to +3.7 ps, the highest on the late
clock-to-output of ``li_data[57]``) and 2.3 ps (fast corner); the other
layouts' tables equal rel6's, the base's with its one figure over 10 ps at
each corner on ``cnt_sof``::

    AGREEMENT base slow_1p08V_125C: 20 rows, 1 over 10 ps (marked *)
    AGREEMENT base fast_1p32V_m40C: 20 rows, 1 over 10 ps (marked *)
    AGREEMENT eco120 slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT eco120 fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT eco130 slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT eco130 fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT compact slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT compact fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT cal1k slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT cal1k fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)

Not checked
===========

The density rules of the kit were not run, since the block carries no
metal fill. The extra DRC rules did not run in the release run; they ran on
each layout that rel7 rebuilds byte for byte (``drc_extra_r18.rst``,
``drc_extra_eco1.rst``, ``drc_extra_eco130.rst``,
``drc_extra_compact2.rst``, ``drc_extra_cal1k.rst``).
