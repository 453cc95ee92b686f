=====================================================================
Runs c1 to c15: the compact derivative's floorplan at global route
=====================================================================

The compact derivative (``LAYOUT=compact``, specification section 10) was
laid out from the base's synthesized netlist at 120 MHz, 8 threads, from the
working trees of commits 28974f0 to abef1cc. Each run went to global route,
where its overflow and wire length were read, with the congestion map
(``make congestion-map``) and the cells by unit. Overflow is the flow's own
count at the end of the global-route stage, after its repair and
incremental routes (GRT-9010 or GRT-9038), against the derated capacity of
``flow/fastroute.tcl`` and ``flow/global_route.tcl``. Wire length is the
first global route's.

Cause
=====

With the stack in the middle of the band, as the reviewed plan had it (c1),
global routing failed with 12,697 tracks over. The picture
(``compact_c1_congestion.png``) shows why: the window's logic with the lanes'
arithmetic (blue), some 27,000 cells, filled both openings, the band's west
end and the passages round the stack, and the register bank (pink) split
between the north opening and the band's east end. 55 % of the nets over the
overflowing edges joined window cells to window cells. They crossed the
pinches between the stack's ends and the AIR macros, 70 to 143 um high, and
the stack's lower corners took up to 1,854 tracks over on one edge. A cut
through the stack's west end counted about 1,010 nets against 1,775 derated
tracks, so no single cut was short on average: the logic spread round the
stack and its own wires met at the corners.

.. image:: compact_c1_congestion.png

Neither the stack's orientation and drop (c2a, c2b) nor the base's cure, a
30 % density cap over the stack's east end (c3a, c3b), took the overflow
below 8,686 tracks. Against the east core edge (c4) the stack leaves the band
west of it and both openings as one region: the same netlist routed 9
tracks over with 4.47 m of wire instead of 5.12 m, and setup kept +0.763 ns
at 120 MHz at global route (hold +0.090 ns at the fast corner, with the
flow's 0.1 ns margin).

What remained was one track at a time at gcells that a macro edge cuts:
under the window channel's lower edge and at line 2's lower corner on the
stack's west face, and at the corners of bank 0's and bank 2's AIR macros
towards the openings. The router stops once every overflowing edge has a
free track (GRT-9010), so it leaves such edges over the derated capacity.
Caps at the mouth and the corners, the channel's lower edge on the gcells,
a routability target of 0.85, global routes without timing weights and a
placement density of 0.68 took it to 2 tracks (c14), the derivative's
settings. The congestion map of c14 (``compact_congestion.png``) shows the
two edges beside the stack's west face.

.. image:: compact_congestion.png

Runs
====

The table lists each run with its one change against the run it names.

=====  ==================================================================  ===========  ==========
Run    Change                                                              Overflow     Wire (m)
=====  ==================================================================  ===========  ==========
c1     reviewed plan: stack in the band, east end 23.04 um inside the      12,697 (1)   5.12
       openings, 30 um below the middle
c2a    c1, stack mirrored: line 2 on top, facing the larger passage        11,090 (1)   5.06
c2b    c1, stack 30 um above the middle: line 2 faces the larger passage    9,378 (1)   5.08
c3a    c1 with a 30 % cap over the stack's east end (the base's box)         8,803       5.07
c3b    c2b with the same cap                                                 8,686 (1)   5.04
c4     stack against the east core edge, 30 um below the middle                  9       4.47
c5     c4, 30 % cap in 100 um before the window channel's mouth                 12       4.55
c6a    c5, routability target 0.85                                               8       4.53
c6b    c4, routability target 0.85                                              17       4.50
c7a    c6a, window channel 90 um                                                 9       4.46
c7c    c6a, placement density 0.68                                               2       4.47
c8a    c6a, mouth cap 20 %                                                       4       4.51
c8b    c6a, stack 30 um from the east edge                                      27       4.49
c9a    c8a, 30 % caps in 40 um squares at free macro corners                     6       4.47
c9b    c8a, 50 % caps in 60 um squares                                           6       4.44
c10a   c9b, window channel 79.2 um, its lower edge on the gcells                63       4.57
c10b   c9b, lower edge on the gcells                                             5       4.55
c11a   c10b, global routes without timing weights                                4       4.57
c11b   c10b, the router's effort high                                            5       4.55
c12b   c11a, stack 40 um from the east edge                                      9       4.53
c13    c11a, register bank held in the north opening                        10,663       5.20
c14    c11a, placement density 0.68 (the derivative's settings)                  2       4.51
c15    c14, all line-integral pins over the upper passage                      287       4.50
=====  ==================================================================  ===========  ==========

(1) Global routing stopped with GRT-0116; the figure is its last count.

c13 and c15 were tried on the two review findings that asked for them: the
register bank in the opening below its AXI4-Lite pins, and the line-integral
pins beside the output unit only (design review, D17). Both pushed the
logic's own wires into one crowded edge. c14, rebuilt in the project's
``WORK_HOME``, gave the same global route byte for byte, and detailed
routing closed with no violation of the router's rules.

Not done
========

No run reached zero overflow, so the flow's rule of none before detailed
routing is not met (``signoff/pending``, key ``compact_global_route_overflow``).
The runs were judged at global route alone, apart from c11a, whose whole
sign-off run was stopped part way when c14 replaced it, and c14. No seed of
the placer was varied.
