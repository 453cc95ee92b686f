=======================================================
The kit's extra DRC rules on the 120 MHz round 1 layout
=======================================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D layout=build/eco/round1``
ran the kit's main deck with its extra rules (``sg13g2_maximal.drc``, the
maximal rule set, flat, one thread) on the merged GDS of round 1 of the
120 MHz revision (``runs/eco_rounds.rst``), made by commit 5becc1a on the base
database of rel2, on 2026-12-21. Round 1 adds 77 port buffers and their 154
nets to the base layout, so the result of ``drc_extra_r18.rst`` does not
cover it. The run took 129 minutes and ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 7760 s

The deck ran 862 rules with no marker, and the GDS held every shape and cell
of the database. The release run rel3 rebuilt this layout: its round-1 DEF
is the same byte for byte, and its GDS the same record for record but for
the dates in its headers (``scripts/gds_digest.py``), so this result covers
release 1.1's 120 MHz revision. The SRAM macros were checked as the kit's
black boxes, not inside. The kit's density rules were not run, because the
block carries no metal fill; density is left to the chip's fill.
