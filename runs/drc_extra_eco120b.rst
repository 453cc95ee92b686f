=====================================================================
The kit's extra DRC rules on the bad-pixel revision's layout (run e3)
=====================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D
layout=build/eco120b-1-layout`` ran the kit's main deck with its extra rules
(``sg13g2_maximal.drc``, the maximal rule set) on the merged GDS of the
bad-pixel revision's ECO run e3, on 2026-12-22. That layout was made in the
project's checkout with the ECO scripts of commit 861f21c (``make eco
ECO_REVISION=eco120b``), and its DEF and GDS were copied to
``build/eco120b-1-layout`` for the run. The DEF has the SHA-256
``baba81ef8f53714231b19a3020cfd687c89c3af40bb87d1e8487665cabd29a68``; a
second run of the stage gave the same DEF and a GDS equal but for its dates,
and the whole runs eco120b-1-full, eco120b-full2 and release-eco120b judged
the same layout. The run took 54 minutes and ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 3258 s

The sign-off command reports that the decks ran 862 rules with no marker,
and that the GDS held every shape and cell of the database. The SRAM
macros were checked as the kit's black boxes, not inside. The kit's density
rules were not run, because the block carries no metal fill.
