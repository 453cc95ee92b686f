=======================================
Run r1: synthesis aimed at the budget
=======================================

Runs r0 and r1, commit 7db5dce with the change of 9aa5962, slow corner, 115 MHz.

At placement after ``repair_design`` the first full-size run (r0) missed setup
by 4.03 ns (TNS -110.6 ns). The worst path ran from
``g_lane[1].u_lane.centre_sum`` to ``bin_count``, and synthesis' own report
showed the 32-bit event counters built as ripple chains::

    Endpoint u_regs.counter_q[4][30]$_DFFE_PP0P_/D, slack -1.3363
    ... 30 stages of nand2/nor2 ...  9.5643 arrival  8.2280 required

Synthesis had called the 8.70 ns clock met by its own layout estimate, with
0.12 ns to spare, and had spent every spare nanosecond on area. It keeps no
margin of its own.

The synthesis constraints (``constraints/pcp_synth.sdc``) now source the
functional SDC and raise the setup uncertainty of ``clk`` and of both
crossings to P - 1.05 x (6.5 + 0.375 + 0.34) = 1.12 ns at 115 MHz, so that
register-to-register logic aims at 6.5 ns, the 6.9 ns stage budget less
0.4 ns for placement. Synthesis also runs at high effort.

The table compares the two runs at placement after ``repair_design``.

==================  ===========  ===========
Figure              r0           r1
==================  ===========  ===========
Synthesized cells   48,719       48,222
WNS, 115 MHz        -4.034 ns    -1.398 ns
TNS                 -110.6 ns    -28.5 ns
Counter path logic  9.5 ns       5.4 ns
==================  ===========  ===========

No path was left over budget in synthesis, so the RTL was not changed. The
remaining -1.4 ns came from placement (run r2).
