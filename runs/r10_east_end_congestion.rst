===============================================================
Runs r4 to r13: crowding at the line-buffer stack's east end
===============================================================

Commit 9aa5962, slow corner, global route.

The overflow left after r3 sat where the north opening, the east band and the
window channel meet, at the east end of the line-buffer stack. A routability
target of 0.9 in global placement (r4) gave 3,039 tracks. The table lists each
change tried on its own figures.

=====  ====================================================  ==========  ==============
Run    Change                                                Overflow    WNS 115 MHz
=====  ====================================================  ==========  ==============
r4     routability target 0.9                                3,039       +0.564 ns
r5     lane registers held in the south opening              15,617      -0.815 ns
r7     density caps at all four stack corners                5,464       +0.664 ns
r8     placement density 0.50, no caps                       3,047       +0.864 ns
r9     caps above and below the stack's east end             99          +1.085 ns
r10    one 30 % cap box over the band at the east end        57          +1.052 ns
r12    the same box mirrored at the west end                 3,655       +1.103 ns
r13    one site of cell padding in global placement          451         +0.867 ns
=====  ====================================================  ==========  ==============

Holding the lanes' registers in the south opening (r5) left their logic with
the coefficients in the north and lengthened every lane path. The cap box of
r10 was kept. It routed with no violation of the router's rules in 28 s, and
antenna repair left none. The other changes were rejected on their figures.
The figures are the flow's estimates at global route.
