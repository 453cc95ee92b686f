==========================================
make signoff from a clean checkout (rel1)
==========================================

``make signoff`` ran once, whole, in a fresh clone of commit c4594d9 with an
empty ``build/``, on 8 threads. It rebuilt the base from RTL to GDS, ran the
base's whole sign-off run with ``--release``, the project's own checks on the
base, the ECO rounds of the 120 MHz revision (round 0 only, the base database
unchanged), that revision's whole sign-off run with ``--release`` and its own
checks. It took 78 minutes (4,662 s) and ended::

    Passed: layout signoff-full check-floorplan scan-shift xcheck insertion-delay idle-power eco eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-frozen
    Failed: signoff-eco
    Not run: none
    RELEASE FAILED

The base's DEF equals that of run r18 byte for byte, so full4's figures hold
for it. The steps and their results are listed below.

======================  ========  ==================================================================
Step                    Time (s)  Result
======================  ========  ==================================================================
layout                  300       RTL to merged GDS and DEF
signoff-full            1,619     ``SIGNOFF PASS pcp: 29 passed; not applicable: lock, frozen,
                                  rebuilt, levels, faults``, record 21 of 21 passed
check-floorplan         4         passed
scan-shift              67        8 chains, 5,064 flops, no mismatch (placed netlist)
xcheck                  1         no unknown control output in 400 cycles, RTL and netlist
insertion-delay         52        2.014 ns slow, 1.284 typical, 0.880 fast, limit 3.0 ns
idle-power              444       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco                     0         round 0, the base database
signoff-eco             1,562     ``SIGNOFF FAIL pcp-eco120: 28 passed; failed: frozen, goals``,
                                  record 21 of 21 passed
eco-idle-power          491       5.403 of 44.013 mW at 120 MHz, 12.28 %
eco-insertion-delay     51        as the base
eco-scan-shift          70        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck              1         no unknown control output in 400 cycles (routed netlist)
eco-frozen              0         DEF, GDS and netlist equal to the base's
======================  ========  ==================================================================

The base revision is signed off by this run: its whole run gave SIGNOFF PASS
with the record check applied against ``runs/signoff.csv``, and every own
check passed. The lock check was not applicable in the clone, which has no
locked files beside it; it passes in the project's own checkout.

The 120 MHz revision is not signed off. Its two failed checks are the tool
rows of ``signoff/pending``, which ``--release`` does not accept: the frozen
check stops with "frozen.start is the final layout itself", because round 0
is the base database, and the goal on the changed-cell share has no figure
without it. ``make eco-frozen`` stands in for both and passed. Every other
check of the revision passed at 8.333 ns (setup +0.352 ns, hold +0.054 ns at
the fast corner).

``make handoff`` ran next in the same clone and wrote both revisions' views,
GDS, LEF, netlist, Liberty and SPEF at three corners and SDC of both modes,
22 files in 49 s. None of them is committed.
