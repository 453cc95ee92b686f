===================================================================
The kit's extra DRC rules on the cal1k derivative's layout cal1k-13
===================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D
layout=build/cal1k13-layout`` ran the kit's main deck with its extra rules
(``sg13g2_maximal.drc``, the maximal rule set, flat, one thread) on the
merged GDS of the cal1k derivative's layout of run cal1k-13, on 2026-12-22.
That layout was made in the project's checkout with the settings of commit
252dd6e (``make gds final-def LAYOUT=cal1k``), and its DEF and GDS were
copied to ``build/cal1k13-layout`` for the run. The DEF has the SHA-256
``197495291a85e50f31861751ded5fce4efacaddaecbf0870f7e83b1b83fbc7d6``, and
the whole runs cal1k-full3 and cal1k-full4 judged the same layout. The
configuration names the 1024x64 macro beside the others (commit 97096cd).
The run took 44 minutes and ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 2653 s

The sign-off command reports that the decks ran 862 rules, with no marker
(the maximal set's log lists 292 rule results, each of 0 errors), and the GDS
held every shape and cell of the database. The SRAM macros were checked as the kit's
black boxes, not inside. The kit's density rules were not run, because the
block carries no metal fill.
