=========================================================================
The kit's extra DRC rules on the STATUS.BAD revision's layout (run m1)
=========================================================================

``signoff run signoff/pcp_drc.toml --only drc -j 3 -D
layout=build/eco120m/round1`` ran the kit's main deck with its extra rules
(the maximal rule set) on the merged GDS of the STATUS.BAD revision's
metal-only round m1, on 2026-12-22. The layout was made in the project's
checkout by ``make eco ECO_REVISION=eco120m`` at commit b5d14af, and its DEF
has the SHA-256
``31c9d56d79a734ea92e4ac24eaca2655dedfa9a3f2c54df9829bd1c11cd84ddf``, which
the whole run eco120m-full1 judged. The run took 30 minutes and ended::

    PASS  drc          3 of 3 items passed, 1781 s

The sign-off command reports that the deck ran 862 rules with no marker,
and that the GDS held every shape and cell of the database. The SRAM macros
were checked as the kit's black boxes, not inside. The kit's density rules
were not run, because the block carries no metal fill.
