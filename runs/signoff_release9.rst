====================================================================
Release 1.7: make signoff and make handoff from a clean clone (rel9)
====================================================================

Release 1.7 is commit a82edcb. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-22, from 16:51 UTC. ``make signoff`` took 180 minutes
(10,788 s in its 94 steps), slowed by CI, power and DRC runs on
the same machine, and ended::

    Passed: layout signoff-full check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final insertion-delay idle-power eco-eco120 signoff-eco120 eco-idle-power-eco120 eco-insertion-delay-eco120 eco-scan-shift-eco120 eco-xcheck-eco120 eco-equivalence-step-eco120 eco-port-wires-eco120 eco-eco130 signoff-eco130 eco-idle-power-eco130 eco-insertion-delay-eco130 eco-scan-shift-eco130 eco-xcheck-eco130 eco-equivalence-step-eco130 eco-port-wires-eco130 eco-eco120b signoff-eco120b eco-idle-power-eco120b eco-insertion-delay-eco120b eco-scan-shift-eco120b eco-xcheck-eco120b eco-flag-proof-eco120b eco-flag-proof-fault-eco120b eco-def-check-eco120b eco-def-check-fault-eco120b eco-gds-layers-eco120b eco-port-wires-eco120b eco-equiv-fault-eco120b bad-flag-test-eco120b eco-eco120s signoff-eco120s eco-idle-power-eco120s eco-insertion-delay-eco120s eco-scan-shift-eco120s eco-scan-shift-fault-eco120s eco-xcheck-eco120s eco-spare-proof-eco120s eco-spare-proof-fault-eco120s eco-spare-check-eco120s eco-spare-check-fault-eco120s eco-def-check-eco120s eco-def-check-fault-eco120s eco-gds-layers-eco120s spare-map-eco120s eco-port-wires-eco120s eco-eco120m signoff-eco120m eco-idle-power-eco120m eco-insertion-delay-eco120m eco-scan-shift-eco120m eco-xcheck-eco120m eco-bad-proof-eco120m eco-bad-proof-fault-eco120m eco-def-check-eco120m eco-def-check-fault-eco120m eco-gds-layers-eco120m eco-gds-layers-fault-eco120m spare-map-eco120m eco-port-wires-eco120m eco-equiv-fault-eco120m bad-status-test-eco120m bad-status-test-fault-eco120m layout-compact signoff-compact check-floorplan-compact equivalence-compact equivalence-routed-compact scan-shift-final-compact xcheck-final-compact insertion-delay-compact idle-power-compact port-wires-compact layout-cal1k signoff-cal1k check-floorplan-cal1k equivalence-cal1k equivalence-routed-cal1k scan-shift-final-cal1k xcheck-final-cal1k insertion-delay-cal1k idle-power-cal1k port-wires-cal1k store-test-cal1k read-capture-cal1k
    Failed: none
    Not run: none
    RELEASE PASSED

``make handoff`` took 710 s and wrote the views of all eight
layouts. Every agreement table has 20 rows a corner within 10 ps but the
base's known ``cnt_sof`` row at each corner; eco120s's and eco120m's
largest difference is 5.0 ps (``li_data`` late clock-to-output at the slow
corner).

Earlier attempts
================

Two attempts of rel9 were stopped before this one. The first, on commit
c42cc1f, was stopped by hand after its layout step, because
``eco/eco120m/bad_from_lsat.tcl``, which its ``eco-equiv-fault-eco120m``
step runs, had just been seen to stop on the keep mark of the gate that it
edits (ODB-0370); commit a82edcb fixes it. A sign-off run of that attempt,
started with a relative ``--out``, kept running after the stop and wrote
into the second attempt's folder, whose own base run then refused that
folder (``SIGNOFF ERROR ... holds files that signoff did not write``), so the
second attempt was stopped as well. Every process whose working folder lay
in the clone was then stopped, the clone and its ``build/`` were made anew,
and the third attempt is the run recorded here.

Layouts
=======

The six released layouts' DEFs keep their SHA-256, checked in the project's
checkout before rel9 (base, 120 MHz revision and eco120b) and in rel9 (all
six): base ``6d9b6106...``, 120 MHz revision ``02e9b6d3...``, 130 MHz grade
``bcb7d72e...``, bad-pixel revision ``baba81ef...``, compact derivative
``28388416...``, cal1k derivative ``19749529...``. The two new layouts
equal the checkout's runs byte for byte: eco120s's DEF is
``6bced47ce73357305e8f3222e61f0d2668380e363d964fac834933d23b290252`` (run
s1) and eco120m's
``31c9d56d79a734ea92e4ac24eaca2655dedfa9a3f2c54df9829bd1c11cd84ddf`` (run
m1), which the whole runs eco120s-full1 and eco120m-full1 judged and on
which the kit's extra DRC rules ran (``drc_extra_eco120s.rst``,
``drc_extra_eco120m.rst``).

Spare-cell revision
===================

Its steps in rel9 are listed below.

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
eco-eco120s                     26        814 spares on eco120b's round 1, DEF as run s1
signoff-eco120s                 802       ``SIGNOFF PASS pcp-eco120s: 31 passed; not applicable: rebuilt,
                                          levels, faults``; setup +0.376 ns, hold +0.054 ns fast, 1.431 %
                                          of cells added, record 31 of 31
eco-idle-power-eco120s          239       5.410 of 44.136 mW at 120 MHz, 12.26 %
eco-insertion-delay-eco120s     21        2.015 ns slow over 5,084 sinks, 78 unused spares left out
eco-scan-shift-eco120s          36        8 chains, 5,073 flops, no mismatch, 78 unused spares left out
eco-scan-shift-fault-eco120s    3         one flop taken out of its chain: the check fails, as it must
eco-xcheck-eco120s              1         no unknown control output in 400 cycles
eco-spare-proof-eco120s         2         spares removed: equal to eco120b, register by register
eco-spare-proof-fault-eco120s   3         a copy with one gate changed: not equivalent, as it must be
eco-spare-check-eco120s         1         every spare output unloaded, every spare input on a spare tie net
eco-spare-check-fault-eco120s   1         a spare joined to a live net: the check fails, as it must
eco-def-check-eco120s           5         every unlisted component in place, special nets equal
eco-def-check-fault-eco120s     7         a copy with one cell moved: the check fails, as it must
eco-gds-layers-eco120s          17        Metal1 to Metal5 and vias changed, TopMetal1 and 2 unchanged
spare-map-eco120s               3         50 groups, the picture and tables
eco-port-wires-eco120s          1         none over 210 um, longest 204.9 um
==============================  ========  ==================================================================

STATUS.BAD revision
===================

Its steps in rel9 are listed below.

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
eco-eco120m                     17        metal-only round on eco120s, DEF as run m1
signoff-eco120m                 955       ``SIGNOFF PASS pcp-eco120m: 31 passed; not applicable: rebuilt,
                                          levels, faults``; setup +0.377 ns, hold +0.054 ns fast, 0 cells
                                          changed, record 31 of 31
eco-idle-power-eco120m          250       5.423 of 44.158 mW at 120 MHz, 12.28 %
eco-insertion-delay-eco120m     26        2.015 ns slow over 5,087 sinks, 75 unused spares left out
eco-scan-shift-eco120m          40        8 chains, 5,076 flops, no mismatch
eco-xcheck-eco120m              1         no unknown control output in 400 cycles
eco-bad-proof-eco120m           3         STATUS.BAD tied to 0: equal to eco120s, register by register
eco-bad-proof-fault-eco120m     4         a copy with one gate changed: not equivalent, as it must be
eco-def-check-eco120m           6         every component identical, special nets equal
eco-def-check-fault-eco120m     7         a copy with one cell moved: the check fails, as it must
eco-gds-layers-eco120m          20        metal-only: differences on Metal1 to Metal5 and Via1 to Via4
                                          alone
eco-gds-layers-fault-eco120m    21        one filler swapped: the comparison fails, as it must
spare-map-eco120m               3         the picture with the 13 used spares
eco-port-wires-eco120m          1         none over 210 um, longest 204.9 um
eco-equiv-fault-eco120m         108       equiv and rtl fail with BAD set from LSAT's event, as they must
bad-status-test-eco120m         3         directed test of STATUS.BAD passes on the revision's RTL
bad-status-test-fault-eco120m   2         the same test fails on eco120b's RTL, as it must
==============================  ========  ==================================================================

The other six layouts
=====================

The base, the 120 MHz revision, the 130 MHz grade, the bad-pixel revision
and the compact and cal1k derivatives stay signed off, unchanged: each
whole run with ``--release`` gave SIGNOFF PASS, with the lock check passed
on the clone and the record check passed, and every own check passed, the
bad-pixel revision's flag proofs and directed test and the cal1k
derivative's store test and read capture among them. The bad-pixel
revision's idle-power step gave 5.410 of 44.121 mW (12.26 %), as in rel8.

Not run
=======

The mutants of the new lines of eco120b and eco120m (``scripts/flag_mutants.py``,
their figures in the README), the kit's extra DRC rules (run in the project's
checkout on the same DEFs) and ``make eco-insertion-delay-fault`` (run in
the project's checkout on eco120s) are not part of the release.
