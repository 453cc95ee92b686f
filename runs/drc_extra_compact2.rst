=====================================================================
The kit's extra DRC rules on the compact derivative's layout of pw10
=====================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D
layout=build/pw10-layout`` ran the kit's main deck with its extra rules
(``sg13g2_maximal.drc``, the maximal rule set, flat, one thread) on the
merged GDS of the compact derivative's layout of run pw10, on 2026-12-21.
That layout was made in the project's checkout from the working tree of
commit 7b77271 with ``make gds final-def LAYOUT=compact``, and its DEF and
GDS were copied to ``build/pw10-layout`` for the run. The DEF has the
SHA-256 ``283884163103c8a461fc49091ae77eac96d1b0ba12312d586a277a173145a4eb``,
and the whole run compact-full3 judged the same files. The run took 47
minutes and ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 2800 s

The deck ran 862 rules with no marker, and the GDS held every shape and cell
of the database. The release run rel6 rebuilt this layout from a clean
clone with the same DEF digest (``signoff_release6.rst``). The SRAM macros
were checked as the kit's black boxes, not inside. The kit's density rules
were not run, because the block carries no metal fill.
