=================================================================
The kit's extra DRC rules on the compact derivative's layout
=================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D
layout=build/pcp-compact/results/ihp-sg13g2/pcp/base`` ran the kit's main
deck with its extra rules (``sg13g2_maximal.drc``, the maximal rule set,
flat, one thread) on the merged GDS of the compact derivative's layout of run
c14, on 2026-12-21. That layout was made in the project's checkout from the
working tree of commit abef1cc, which holds c14's settings, with ``make gds
final-def LAYOUT=compact``; its DEF has the SHA-256
``dfa167c431c38cd316677c2aba07c936a806b07702c9ab43aed5555605984c1f``, and the
whole run compact-full2 judged the same files. The run took 74 minutes and
ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 4444 s

The deck ran 862 rules with no marker, and the GDS held every shape and cell
of the database. The release run rel5 rebuilt this layout from a clean
clone; the comparison of its DEF and GDS with these is in
``signoff_release5.rst``. The SRAM macros were checked as the kit's black
boxes, not inside. The kit's density rules were not run, because the block
carries no metal fill; density is left to the chip's fill.
