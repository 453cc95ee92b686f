===========================================
The kit's extra DRC rules on the r18 layout
===========================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D
layout=build/r18/results/ihp-sg13g2/pcp/base`` ran the kit's main deck with its
extra rules (``sg13g2_maximal.drc``, the maximal rule set, flat, one thread)
on the merged GDS of run r18, commit 8d90a7b. Both revisions share this
layout: run rel1 rebuilt the same DEF, and round 0 of the 120 MHz revision is
the base database unchanged. The run took 137 minutes and ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 8206 s

The deck ran 862 rules with no marker, and the GDS held every shape and cell
of the database. The SRAM macros were checked as the kit's black boxes, not
inside. The kit's density rules were not run, because the block carries no
metal fill; density is left to the chip's fill.
