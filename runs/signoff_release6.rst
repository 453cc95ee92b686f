=======================================================================
Release 1.4: make signoff and make handoff from a clean clone (rel6)
=======================================================================

Release 1.4 is commit 985e5dc. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-21, from 21:34 UTC. ``make signoff`` took 83 minutes (4,980 s),
until 22:57, and ended::

    Passed: layout signoff-full check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final insertion-delay idle-power eco-eco120 signoff-eco120 eco-idle-power-eco120 eco-insertion-delay-eco120 eco-scan-shift-eco120 eco-xcheck-eco120 eco-equivalence-step-eco120 eco-port-wires-eco120 eco-eco130 signoff-eco130 eco-idle-power-eco130 eco-insertion-delay-eco130 eco-scan-shift-eco130 eco-xcheck-eco130 eco-equivalence-step-eco130 eco-port-wires-eco130 layout-compact signoff-compact check-floorplan-compact equivalence-compact equivalence-routed-compact scan-shift-final-compact xcheck-final-compact insertion-delay-compact idle-power-compact port-wires-compact
    Failed: none
    Not run: none
    RELEASE PASSED

Layouts
=======

The three revisions' DEFs have the digests of releases 1.2 and 1.3, although
the interface constraints, the floorplan's macro script and the tree hook
changed for the derivative, and the base's synthesized netlist has the
SHA-256 of release 1.3's (``87e32c04...``):

- Base, ``6_final.def``: SHA-256
  ``6d9b610665b14ad08b76783ac641aa3ec346f77229e3b7e33c43ed6062911ffd``.
- 120 MHz revision, round 1, ``6_final.def``: SHA-256
  ``02e9b6d37d05cb41d34468a730d05b5d25bd34e2995730888f9057b232d1310e``.
- 130 MHz grade, round 1, ``6_final.def``: SHA-256
  ``bcb7d72e5e7939f7638aa295da2c1377fa35111c7d130520e609cbf116750af8``.

The compact derivative's DEF has the SHA-256
``283884163103c8a461fc49091ae77eac96d1b0ba12312d586a277a173145a4eb``, the
same as that of run pw10 built in the project's checkout, on which the
whole run compact-full3 and the kit's extra DRC rules ran
(``drc_extra_compact2.rst``); the two GDS are equal but for the dates
(``scripts/gds_digest.py``, 7,629,461 records).

Steps
=====

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
layout                          124       RTL to merged GDS and DEF
signoff-full                    786       ``SIGNOFF PASS pcp: 30 passed; not applicable: frozen, rebuilt,
                                          levels, faults``; lock: 0 of 3 locked files changed, record passed
check-floorplan                 2         passed
equivalence                     13        placed netlist equal to the RTL
equivalence-routed              2         routed netlist equal to the placed one, register by register
scan-shift-final                38        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final                    0         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay                 25        2.014 ns slow, limit 3.0 ns
idle-power                      258       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco-eco120                      19        round 1, DEF as release 1.2's
signoff-eco120                  805       ``SIGNOFF PASS pcp-eco120: 31 passed; not applicable: rebuilt,
                                          levels, faults``
eco-idle-power-eco120           252       5.403 of 44.059 mW at 120 MHz, 12.26 %
eco-insertion-delay-eco120      22        2.014 ns slow, as the base
eco-scan-shift-eco120           35        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco120               0         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco120     2         round 1's netlist equal to the base's routed netlist
eco-port-wires-eco120           1         77 of 249 ports over 210 um before, none after; longest 204.9 um
eco-eco130                      17        round 1, DEF as release 1.2's
signoff-eco130                  841       ``SIGNOFF PASS pcp-eco130: 31 passed; not applicable: rebuilt,
                                          levels, faults``
eco-idle-power-eco130           246       5.853 of 47.752 mW at 130 MHz, 12.26 %
eco-insertion-delay-eco130      21        2.015 ns slow, same tree
eco-scan-shift-eco130           34        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco130               0         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco130     2         round 1's netlist equal to the 120 MHz revision's round 1
eco-port-wires-eco130           0         longest 204.9 um
layout-compact                  181       the derivative's own synthesis and flow to merged GDS and DEF
signoff-compact                 924       ``SIGNOFF PASS pcp-compact: 31 passed; not applicable: rebuilt,
                                          levels, faults``; lock: 0 of 3 locked files changed, record passed
check-floorplan-compact         2         passed (63.99 % at the floorplan, 69.13 % placed, the base's pin
                                          order)
equivalence-compact             12        placed netlist equal to the RTL, clock gates as enables
equivalence-routed-compact      2         routed netlist equal to the placed one, register by register
scan-shift-final-compact        32        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final-compact            1         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay-compact         18        1.825 ns slow, limit 3.0 ns
idle-power-compact              262       2.106 of 35.248 mW at 120 MHz, 5.97 % (limit 15 %)
port-wires-compact              1         none over 210 um
==============================  ========  ==================================================================

The three revisions
===================

The base, the 120 MHz revision and the 130 MHz grade stay signed off,
unchanged: each whole run with ``--release`` gave SIGNOFF PASS, with the lock
check passed on the clone and the record check passed, and every own check
passed. Every figure equals rel5's: setup +0.703, +0.352 and +0.014 ns, hold
+0.054 ns at the fast corner in each, 44.60, 46.59 and 50.49 mW at full
load, IR drop 1.00, 1.05 and 1.14 mV. For the first time the release run
proved every routed netlist by a chain of proofs: the base's placed netlist
against the RTL and its routed netlist against the placed one, and each ECO
round against the layout it was made from (``equivalence_chain.rst``).

Compact derivative
==================

The compact derivative is signed off by this run with its own synthesis and
recovered power. Its whole run with ``--release`` gave ``SIGNOFF PASS
pcp-compact: 31 passed``: the 30 of the run compact-full3 and the lock
check, with the record check joining them under ``--release``; the record
check compared its figures with the rows that compact-full3 wrote, and every
figure equals compact-full3's. The goals read 6,144 cycles a view (at most
6,144) and 3,232,874 um2 of die (at most 3,235,000). The frozen check found
no change to the ports or their order on each edge against the base's DEF.
Setup +0.610 ns at 120 MHz at the slow corner, on
``u_window.centre_k_q[21]`` to ``g_lane[1].u_lane.corner_sum[26]``; hold
+0.159, +0.091 and +0.044 ns at the slow, typical and fast corners; 37.77 mW
at full load of which 35.25 mW in standard cells; IR drop 1.12 mV
(0.094 %); 43,635 synthesized and 52,901 placed cells, 776,922 um2 of
cells, 69.22 % placed utilization, 3,416,529 um of wire; 0 DRC markers, LVS
passed. The rtl check passed with 399 of 18,412 compare points resting on
20,000 random cycles and not on a proof.

Hand-off
========

``make handoff`` took 6 minutes (348 s) and wrote the views of all four
layouts: GDS, LEF, netlist, Liberty and SPEF at three corners and SDC for
both modes, the derivative's in ``build/pcp-compact/handoff/compact/``. Each
SPEF is the one that the layout's whole run extracted (the derivative's
three are ``cmp``-equal to those of ``build/signoff/release-compact``). The
agreement tables compare 40 figures a layout at the slow and fast corners.
The derivative's agree within 5.2 ps (slow corner, from -2.3 to +5.2 ps,
the highest on the late clock-to-output of ``li_data[11]``) and 2.2 ps (fast
corner); the ECO revisions' have no figure over 10 ps, and the base's one at
each corner, ``cnt_sof``, as in rel5::

    AGREEMENT base slow_1p08V_125C: 20 rows, 1 over 10 ps (marked *)
    AGREEMENT base fast_1p32V_m40C: 20 rows, 1 over 10 ps (marked *)
    AGREEMENT eco120 slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT eco120 fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT eco130 slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT eco130 fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT compact slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)
    AGREEMENT compact fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)

Not checked
===========

The density rules of the kit were not run, since the block carries no
metal fill. The extra DRC rules did not run in the release run; they ran on
each layout that rel6 rebuilds byte for byte (``drc_extra_r18.rst``,
``drc_extra_eco1.rst``, ``drc_extra_eco130.rst``,
``drc_extra_compact2.rst``).
