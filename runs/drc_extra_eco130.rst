=================================================================
The kit's extra DRC rules on the 130 MHz grade's round 1 layout
=================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 2 -D layout=build/eco130/round1``
ran the kit's main deck with its extra rules (``sg13g2_maximal.drc``, the
maximal rule set, flat, one thread) on the merged GDS of round 1 of the
130 MHz grade (``runs/eco_rounds.rst``), on 2026-12-21. That layout was made
in the project's checkout at commit 3b15a32 from a rebuild of release 1.1's
commit dc264e2 (the base, its sign-off extraction and the 120 MHz round 1),
the 120 MHz round 1's sign-off extraction (``signoff run
signoff/pcp_eco.toml --only corners,parasitics``) and ``make eco
ECO_REVISION=eco130``. Round 1 of the grade sizes 98 cells, 36 of them onto
another site, and routes their 267 nets again, so the result of
``drc_extra_eco1.rst`` does not cover it. The run took 92 minutes and
ended::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 5500 s

The deck ran 862 rules with no marker, and the GDS held every shape and cell
of the database. The release run rel4 rebuilt this layout from a clean clone:
its round-1 DEF is the same byte for byte (SHA-256
``bcb7d72e5e7939f7638aa295da2c1377fa35111c7d130520e609cbf116750af8``), and
its GDS the same record for record but for the dates in its headers
(``scripts/gds_digest.py``, 8,611,764 records), so this result covers
release 1.2's 130 MHz grade. The SRAM macros were checked as the kit's
black boxes, not inside. The kit's density rules were not run, because the
block carries no metal fill; density is left to the chip's fill.
