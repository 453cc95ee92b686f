===========================================================
Run r18: global-route overflow beside the line-buffer stack
===========================================================

The signed-off layout of r16 (commit 9f122fd, run full3) ended global routing
with 674 tracks over the derated capacity, after 18 on c96fd3a. The trials
r18.1 to r18.17 were run from the working tree of commit 86f54e5 to global
route, each with one change, and r18 is the chosen settings at the flow's
eight threads, on to GDS and sign-off timing.

Cause
=====

``make congestion-map`` (``scripts/congestion_map.py``) draws the cells of
the global-routed DEF by unit, with the overflowing gcell edges over them.
Cells without a register name take the unit of the cells that share their
nets. The picture of r16 is ``r18_congestion_before.png``.

.. image:: r18_congestion_before.png

All 674 tracks but 41 lay in 300 x 300 um at the north-west end of the stack,
on horizontal edges between the stack's top (y = 961 um) and the lower edge
of bank 0's AIR macro (y = 1,143 um). The script reads the nets there as the
window's own (63 %), the register bank's (12 %), the lanes' sums (8 %) and
bank 0's read data (4 %)::

     tile x (um)  tile y (um)        edge  tracks
             800         1000  Horizontal     154
             800          900  Horizontal     133
             700         1100  Horizontal      96
             700         1000  Horizontal      80
             800         1100  Horizontal      58

The window with the lanes' charge-sharing sums is the largest unit, about
0.32 mm2 of cells, and the area next to the stack holds half of it. It lay in
two parts, one in the north opening with the coefficient registers and one
in the west end of the band, and the corner and edge sums of both lanes were
split between them (``centre_k_q`` and ``corner_sum`` west, ``centre_e_q``
and ``edge_sum`` north). No signal crosses the stack on any layer, so every
wire between the parts passed between the stack's top and the AIR macro. The
30 % cap at the stack's east end, added in r10 for the east end, kept the
window out of the east band, which is why it spread west. The gating change
of 9f720d6 moved the placement, and the split followed.

Trials
======

Each trial changed one thing against the one before it, as the table lists.
Overflow is the last figure of global routing, after the repairs; slack is
the flow's estimate on the global routes at 115 MHz.

=======  ==================================================  ==========  ==========  ==========
Run      Change                                              Overflow    Setup (ns)  Hold (ns)
=======  ==================================================  ==========  ==========  ==========
r16      signed-off layout (full3)                           648         +0.989      +0.082
r18.1    east-end cap removed                                341         +0.857      +0.031
r18.2    r18.1, sums and coefficient copies in a region      16,005      +0.120      +0.073
         north of the stack
r18.3    stack 100 um below the band's middle, no cap        4,447       +0.802      +0.097
r18.4    stack 100 um lower, cap kept                        207         +0.930      +0.100
r18.5    stack 50 um lower, cap kept                         52          +0.944      +0.099
r18.6    r18.5 without the cap                               1,094       +0.836      +0.089
r18.7    r18.5, window channel 60 um                         174         +0.672      +0.086
r18.8    stack 40 um lower, window channel 60 um             72          +0.903      +0.047
r18.9    r18.5, routability target 0.8                       70          +1.054      +0.100
r18.10   r18.5, 100 router iterations                        52          not timed   not timed
r18.11   r18.5, Metal3 adjustment 0.30 in the router         27          +0.647      +0.100
r18.12   r18.5, placement density 0.72                       36          +1.036      +0.068
r18.13   r18.12, Metal3 adjustment 0.30 in the router        27          +1.042      +0.070
r18.14   stack 65 um lower, density 0.72                     3           +0.761      +0.089
r18.15   stack 75 um lower, density 0.72                     3           +1.067      +0.080
r18.16   stack 65 um lower, density 0.75                     9           +1.009      +0.099
r18.17   r18, Metal1 closed to the router                    2           +1.009      +0.098
r18      stack 65 um lower, density 0.72, eight threads      3           +0.761      +0.089
=======  ==================================================  ==========  ==========  ==========

A region (r18.2) keeps every other cell out of its box, so the combinational
logic of the sums was left outside it, and the north opening stood empty. A
stack lowered by 100 um (r18.4) moved the crowding to the passage below it at
the east end, where the lanes' normalization and the calibration multiplexer
meet bank 3's data. Without the east-end cap (r18.1, r18.3, r18.6) the window
spread into the east band and crowded the north-east passage instead, so the
cap stays. A narrower window channel (r18.7, r18.8) crowded the channel's
mouths. A routability target, more router iterations and lower router
adjustments changed little, since the router had stopped for lack of room at
the same corners.

Fix
===

Two settings follow from the cause. The stack sits 65 um below the band's
middle (``MACRO_STACK_DROP`` in ``flow/config.mk``, used by
``flow/macros.tcl``), so the passage above it is 246 um high and the one
below 111 um; the one above carries the window's traffic with the north
opening and the register bank. The placement density is 0.72, which keeps
the window in one piece above the stack and into the west band, and shortens
the global routes by 5.5 % (4.71 m against 4.99 m in r18.5). The picture
of r18 is ``r18_congestion_after.png``.

.. image:: r18_congestion_after.png

Result
======

The table compares r18 with r16. Timing at sign-off comes from
``signoff run --only slack,clocks,electrical`` on each layout.

==========================================  ============  ============
Figure                                      r16           r18
==========================================  ============  ============
Overflow, first pass (tracks)               674           6
Overflow, after repair (tracks)             648           3
Setup slack, slow corner, sign-off          +0.636 ns     +0.703 ns
Hold slack, slow corner, sign-off           +0.219 ns     +0.221 ns
Hold slack, fast corner, sign-off           +0.035 ns     +0.054 ns
Clock skew, port skew (slow)                0.161, 0.069  0.144, 0.083
Router DRC after detailed routing           0             0
==========================================  ============  ============

Open after this run: global routing still ends with 3 tracks over on three
Metal1 edges at the south-west corner of bank 1's AIR macro, crossed by the
read data of banks 0 and 1 on their way to the calibration multiplexer east
of the stack. Every such edge has free tracks, and detailed routing closes
without violation. Closing Metal1 to the router (r18.17) moved 2 tracks to
Metal2 and Metal3 at the same corner. Zero overflow is not reached.
