=================================================
Run r14: routed timing at both periods
=================================================

Commit 9aa5962, a clean rebuild of r11's settings from the RTL, with the same
netlist and figures as r11. Sign-off's own extraction and timing
(``signoff run --only slack,clocks``) passed at 115 MHz and at 120 MHz.

The table gives the worst slack by stage. Flow estimates come from
``flow/report_stage.tcl``, routed stages on their global routes, and the last
row from the sign-off command.

==============================  ===========  ===========  ===========================
Stage                           115 MHz      120 MHz      Hold
==============================  ===========  ===========  ===========================
Placement after repair          +1.207 ns    +0.855 ns    -0.562 ns (ideal clocks)
Clock tree                      +1.281 ns    +0.929 ns    +0.099 ns
Global route                    +1.041 ns    +0.690 ns    +0.098 ns
Routed, sign-off                +0.876 ns    +0.524 ns    +0.038 ns fast, +0.204 ns slow
==============================  ===========  ===========  ===========================

Clocks at sign-off, 115 MHz: mean arrival of ``clk`` 1.705 ns and of
``clk_axi`` 1.759 ns at the slow corner, skew 0.161 ns, port skew 0.069 ns,
clock slew 56 ps. The largest insertion delay at any sink, on the flow's
estimate, is 1.93 ns, and the SRAM clock pins lie between 1.16 and 1.54 ns.

The layout tool's own extraction of the final database read the clock 0.6 ns
earlier and hold 0.3 ns worse than the sign-off extraction. The flow therefore
times routed stages on global routes and does not use its final SPEF for
timing. The cause is not known.

Open after this run:

- Global routing ends with 185 tracks over the derated capacity on 158 edges,
  all with free tracks. Detailed routing closed with no violation.
- The worst hold slack is +0.038 ns (fast corner, ``scan_in[6]`` to a capture
  register's scan input) and +0.069 ns into the SRAM data pins, below the
  flow's 0.1 ns margin. The flow has no hold repair after routing.
