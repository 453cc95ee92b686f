====================================================================
Release 1.6: make signoff and make handoff from a clean clone (rel8)
====================================================================

Release 1.6 is commit dfc962f. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-22, from 05:58 UTC. ``make signoff`` took 124 minutes (7,441 s
in its 61 steps), slowed by proof runs on the same machine, and ended::

    Passed: layout signoff-full check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final insertion-delay idle-power eco-eco120 signoff-eco120 eco-idle-power-eco120 eco-insertion-delay-eco120 eco-scan-shift-eco120 eco-xcheck-eco120 eco-equivalence-step-eco120 eco-port-wires-eco120 eco-eco130 signoff-eco130 eco-idle-power-eco130 eco-insertion-delay-eco130 eco-scan-shift-eco130 eco-xcheck-eco130 eco-equivalence-step-eco130 eco-port-wires-eco130 eco-eco120b signoff-eco120b eco-idle-power-eco120b eco-insertion-delay-eco120b eco-scan-shift-eco120b eco-xcheck-eco120b eco-flag-proof-eco120b eco-flag-proof-fault-eco120b eco-def-check-eco120b eco-def-check-fault-eco120b eco-gds-layers-eco120b eco-port-wires-eco120b eco-equiv-fault-eco120b bad-flag-test-eco120b layout-compact signoff-compact check-floorplan-compact equivalence-compact equivalence-routed-compact scan-shift-final-compact xcheck-final-compact insertion-delay-compact idle-power-compact port-wires-compact layout-cal1k signoff-cal1k check-floorplan-cal1k equivalence-cal1k equivalence-routed-cal1k scan-shift-final-cal1k xcheck-final-cal1k insertion-delay-cal1k idle-power-cal1k port-wires-cal1k store-test-cal1k read-capture-cal1k
    Failed: none
    Not run: none
    RELEASE PASSED

``make handoff`` took 486 s and wrote the views of all six layouts. Every
agreement table has 20 rows a corner within 10 ps but the base's known
``cnt_sof`` row at each corner.

First attempt
=============

A first attempt of rel8 on commit 1b8248e was stopped after 32 steps. Every
step passed but two of the bad-pixel revision's: its whole run ended
``SIGNOFF FAIL pcp-eco120b: 27 passed; failed: gatesim, size, equiv,
record``, because ``build/eco120b/synth/pcp_top.v`` had not been made
(``flow/release.mk`` is read before ``eco/eco.mk``, so the synthesized
netlist's prerequisite expanded empty), and ``eco-equiv-fault`` reported
the fault not found, as it must when the checks cannot run. Commit dfc962f
makes the netlist by name in ``signoff-eco``, and the release was run
again from a new clone.

Layouts
=======

The five released layouts' DEFs keep their SHA-256, checked in the
project's checkout before rel8 and again in rel8: base ``6d9b6106...``, 120
MHz revision ``02e9b6d3...``, 130 MHz grade ``bcb7d72e...``, compact
derivative ``28388416...``, cal1k derivative ``19749529...``. The base's
synthesized netlist keeps ``87e32c04...``. The bad-pixel revision's DEF is
``baba81ef8f53714231b19a3020cfd687c89c3af40bb87d1e8487665cabd29a68``,
that of ECO run e3 in the project's checkout, which the whole runs
eco120b-full2 and release-eco120b judged and on which the kit's extra DRC
rules ran (``drc_extra_eco120b.rst``); its synthesized netlist is
``5fd603fd...``, equal to the checkout's.

Bad-pixel revision
==================

Its steps in rel8 are listed below.

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
eco-eco120b                     15        round 1 on the 120 MHz revision's round 1, DEF as run e3
signoff-eco120b                 807       ``SIGNOFF PASS pcp-eco120b: 31 passed; not applicable: rebuilt,
                                          levels, faults``; setup +0.376 ns, hold +0.054 ns fast, 0.037 %
                                          of cells changed, record 21 of 21
eco-idle-power-eco120b          239       5.410 of 44.121 mW at 120 MHz, 12.26 %
eco-insertion-delay-eco120b     21        2.014 ns slow, limit 3.0 ns
eco-scan-shift-eco120b          33        8 chains, 5,073 flops, no mismatch (routed netlist)
eco-xcheck-eco120b              1         no unknown control output in 400 cycles (routed netlist)
eco-flag-proof-eco120b          2         flag registers cut out: equal to round 1, register by register
eco-flag-proof-fault-eco120b    3         a copy with one gate changed: not equivalent, as it must be
eco-def-check-eco120b           5         every unlisted component in place, special nets equal
eco-def-check-fault-eco120b     6         a copy with one cell moved: the check fails, as it must
eco-gds-layers-eco120b          16        Metal1 to Metal5 and vias changed, TopMetal1 and 2 unchanged
eco-port-wires-eco120b          1         none over 210 um, longest 204.9 um
eco-equiv-fault-eco120b         93        equiv and rtl fail with the flag from bit 11, as they must
bad-flag-test-eco120b           2         directed test of the flag passes on the revision's RTL
==============================  ========  ==================================================================

The other five layouts
======================

The base, the 120 MHz revision, the 130 MHz grade and the compact and cal1k
derivatives stay signed off, unchanged: each whole run with ``--release``
gave SIGNOFF PASS, with the lock check passed on the clone and the record
check passed, and every own check passed, the cal1k derivative's store test
and read capture among them.

Not run
=======

The five mutants of the flag's new logic that stay survivors are not part
of the release (``scripts/flag_mutants.py``, its figures in the README).
The kit's extra DRC rules ran in the project's checkout on the same DEF, not
in rel8.
