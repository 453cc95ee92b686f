=======================================================================
Release 1.3: make signoff and make handoff from a clean clone (rel5)
=======================================================================

Release 1.3 is commit aa5db54. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-21, from 17:23 to 19:23 UTC. ``make signoff`` took 110
minutes (6,581 s) and ended::

    Passed: layout signoff-full check-floorplan scan-shift-final xcheck-final insertion-delay idle-power eco-eco120 signoff-eco120 eco-idle-power-eco120 eco-insertion-delay-eco120 eco-scan-shift-eco120 eco-xcheck-eco120 eco-equivalence-step-eco120 eco-port-wires-eco120 eco-eco130 signoff-eco130 eco-idle-power-eco130 eco-insertion-delay-eco130 eco-scan-shift-eco130 eco-xcheck-eco130 eco-equivalence-step-eco130 eco-port-wires-eco130 layout-compact signoff-compact check-floorplan-compact scan-shift-final-compact xcheck-final-compact insertion-delay-compact idle-power-compact port-wires-compact
    Failed: none
    Not run: none
    RELEASE PASSED

Unchanged layouts
=================

Before the release run, the release commit's layouts were built in the
project's checkout: the base's flow, its sign-off extraction (``signoff run
signoff/pcp.toml --only corners,parasitics``), ``make eco``, the 120 MHz
revision's extraction and ``make eco ECO_REVISION=eco130``. Their DEFs had
the digests of release 1.2, and rel5's have them too:

- Base, ``6_final.def``: SHA-256
  ``6d9b610665b14ad08b76783ac641aa3ec346f77229e3b7e33c43ed6062911ffd``.
- 120 MHz revision, round 1, ``6_final.def``: SHA-256
  ``02e9b6d37d05cb41d34468a730d05b5d25bd34e2995730888f9057b232d1310e``.
- 130 MHz grade, round 1, ``6_final.def``: SHA-256
  ``bcb7d72e5e7939f7638aa295da2c1377fa35111c7d130520e609cbf116750af8``.

The compact derivative's DEF in rel5 has the SHA-256
``dfa167c431c38cd316677c2aba07c936a806b07702c9ab43aed5555605984c1f``, the
same as that of run c14 built in the project's checkout, on which the
whole run compact-full2 and the kit's extra DRC rules ran
(``drc_extra_compact.rst``); the two GDS are equal but for the dates
(``scripts/gds_digest.py``, 7,864,274 records). Its global route ended 2
tracks over the derated capacity, as c14's did.

Steps
=====

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
layout                          167       RTL to merged GDS and DEF
signoff-full                    1,131     ``SIGNOFF PASS pcp: 30 passed; not applicable: frozen, rebuilt,
                                          levels, faults``; lock: 0 of 3 locked files changed, record passed
check-floorplan                 3         passed (51.92 % at the floorplan, 56.02 % placed)
scan-shift-final                53        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final                    1         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay                 36        2.014 ns slow, limit 3.0 ns
idle-power                      384       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco-eco120                      24        round 1, DEF as release 1.2's
signoff-eco120                  1,141     ``SIGNOFF PASS pcp-eco120: 31 passed; not applicable: rebuilt,
                                          levels, faults``
eco-idle-power-eco120           397       5.403 of 44.059 mW at 120 MHz, 12.26 %
eco-insertion-delay-eco120      40        2.014 ns slow, as the base
eco-scan-shift-eco120           55        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco120               1         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco120     2         round 1's netlist equal to the base's, register by register
eco-port-wires-eco120           1         77 of 249 ports over 210 um before, none after; longest 204.9 um
eco-eco130                      26        round 1, DEF as release 1.2's
signoff-eco130                  1,175     ``SIGNOFF PASS pcp-eco130: 31 passed; not applicable: rebuilt,
                                          levels, faults``
eco-idle-power-eco130           335       5.853 of 47.752 mW at 130 MHz, 12.26 %
eco-insertion-delay-eco130      32        2.015 ns slow, same tree
eco-scan-shift-eco130           48        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco130               1         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco130     2         round 1's netlist equal to the 120 MHz revision's, register by
                                          register
eco-port-wires-eco130           1         longest 204.9 um
layout-compact                  85        the derivative's flow from the base's netlist to merged GDS and DEF
signoff-compact                 1,050     ``SIGNOFF PASS pcp-compact: 31 passed; not applicable: rebuilt,
                                          levels, faults``; lock: 0 of 3 locked files changed, record passed
check-floorplan-compact         3         passed (64.92 % at the floorplan, 70.07 % placed, the base's pin
                                          order)
scan-shift-final-compact        51        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final-compact            1         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay-compact         34        2.008 ns slow, limit 3.0 ns
idle-power-compact              300       5.188 of 44.924 mW at 120 MHz, 11.55 % (limit 15 %)
port-wires-compact              1         none over 210 um; longest 96.0 um
==============================  ========  ==================================================================

The three revisions
===================

The base, the 120 MHz revision and the 130 MHz grade stay signed off,
unchanged: each whole run with ``--release`` gave SIGNOFF PASS, with the lock
check passed on the clone (now three locked files: the limits of the base,
those of the derivative and the testbench) and the record check passed, and
every own check passed. Every figure equals rel4's: setup +0.703, +0.352 and
+0.014 ns, hold +0.221, +0.124 and +0.054 ns in each, 44.60, 46.59 and
50.49 mW at full load, IR drop 1.00,
1.05 and 1.14 mV, 0 DRC markers and LVS passed. The ECO revisions' frozen
checks counted against the base DEF as in rel4 (0.1356 % and 0.3716 %
changed cells).

Compact derivative
==================

The compact derivative is signed off by this run. Its whole run with
``--release`` gave ``SIGNOFF PASS pcp-compact: 31 passed``: the 30 of the
run compact-full2 and the lock check, which, with ``--release``, the record
check joins; its record check compared its figures with the rows that
compact-full2 wrote, and passed. The goals read 6,144 cycles a view (at most
6,144) and 3,232,874 um2 of die (at most 3,235,000). The frozen check found
no change to the ports or their order on each edge against the base's DEF.
Setup +0.336 ns at 120 MHz at the slow corner, on
``u_regs.cmd_addr_q[6]`` to ``u_regs.ack_rdata_o[4]``; hold +0.214,
+0.120 and +0.039 ns at the slow, typical and fast corners; 47.45 mW at full
load; IR drop 1.08 mV (0.090 %); 56,820 placed cells, 803,863 um2 of cells,
70.10 % placed utilization, 3,535,836 um of wire; 0 DRC markers, LVS
passed. The rtl check passed with the note the revisions have: 405 of
18,412 compare points rest on 20,000 random cycles and not on a proof.

Hand-off
========

``make handoff`` took 10 minutes and wrote the views of all four layouts:
GDS, LEF, netlist, Liberty and SPEF at three corners and SDC for both
modes, the derivative's in ``build/pcp-compact/handoff/compact/``. Each
SPEF is the one that the layout's whole run extracted (the derivative's
three are ``cmp``-equal to those of ``build/signoff/release-compact``). The
agreement tables compare 40 figures a layout at the slow and fast corners.
The derivative's agree within 8.9 ps (slow corner, from -1.9 to +8.9 ps,
the highest on the late clock-to-output of ``li_data``) and 2.2 ps (fast
corner); the ECO revisions' have no figure over 10 ps, and the base's one
at each corner, ``cnt_sof``, as in rel4::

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
each layout that rel5 rebuilds byte for byte (``drc_extra_r18.rst``,
``drc_extra_eco1.rst``, ``drc_extra_eco130.rst``,
``drc_extra_compact.rst``).
