==========================
Run r11: the power grid
==========================

Commit 9aa5962, routed design of r10 and r11, slow corner, the tools' default
activity (54 mW), not the workload.

The placed picture of the first runs seemed to show a single TopMetal1 strap.
The picture script had removed the supply wires but kept the supply pins, whose
markers stacked in one column at the die centre, and the DEF held 32 TopMetal1
straps a net at 75.6 um. The static drop on r10 was nevertheless 1.71 % (VDD)
and 2.25 % (VSS), the worst 24 mV on Metal1 rails in the dense pile-up logic of
the south opening, and 5 mV or less elsewhere. Against the 3 % limit this left
too little for the chip's own grid.

The TopMetal1 pitch was halved to 37.8 um in ``flow/pdn.tcl``. The via stacks
take 6.3 % of the Metal2 and Metal4 tracks, and the global-route overflow rose
from 57 to 185 tracks on 158 edges, all with free tracks.

==================================  ==============  ==============
Figure                              r10             r11
==================================  ==============  ==============
Drop after the tree, VDD / VSS      1.94 / 2.26 %   0.51 / 0.57 %
Drop in the final report            1.42 / 1.86 %   0.37 / 0.46 %
Global-route overflow               57              185
==================================  ==============  ==============

The sign-off drop on the workload's activity is recorded with the first whole
sign-off run.
