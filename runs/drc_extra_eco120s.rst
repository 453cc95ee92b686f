=========================================================================
The kit's extra DRC rules on the spare-cell revision's layout (run s1)
=========================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 3 -D
layout=build/eco120s/round1`` ran the kit's main deck with its extra rules
(the maximal rule set) on the merged GDS of the spare-cell revision's stage
run s1, on 2026-12-22. The layout was made in the project's checkout by
``make eco ECO_REVISION=eco120s`` at commit 15b9b45, and its DEF has the
SHA-256 ``6bced47ce73357305e8f3222e61f0d2668380e363d964fac834933d23b290252``,
which the whole run eco120s-full1 judged. The run took 31 minutes and
ended::

    PASS  drc          3 of 3 items passed, 1846 s

The sign-off command reports that the deck ran 862 rules with no marker,
and that the GDS held every shape and cell of the database. The spare
groups bring abutments that the layout did not have before (tie cells beside
tie cells, a tie cell beside a multiplexer or a flip-flop), and none gave a
marker. The SRAM macros were checked as the kit's black boxes, not inside.
The kit's density rules were not run, because the block carries no metal
fill.
