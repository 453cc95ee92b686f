======================================================================
Release 1.1: make signoff and make handoff from a clean clone (rel3)
======================================================================

Release 1.1 is commit dc264e2. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-21. ``make signoff`` took 74 minutes (4,467 s) and ended::

    Passed: layout signoff-full check-floorplan scan-shift-final xcheck-final insertion-delay idle-power eco signoff-eco eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-equivalence-step eco-port-wires
    Failed: none
    Not run: none
    RELEASE PASSED

The base's DEF equals rel2's byte for byte, and its GDS equals rel2's record
for record but for the dates in its headers (``scripts/gds_digest.py``). The
120 MHz revision's round-1 DEF equals that of the run eco1-full byte for
byte, and its GDS that run's but for the dates. The steps and their results
are listed below.

======================  ========  ==================================================================
Step                    Time (s)  Result
======================  ========  ==================================================================
layout                  276       RTL to merged GDS and DEF
signoff-full            1,677     ``SIGNOFF PASS pcp: 30 passed; not applicable: frozen, rebuilt,
                                  levels, faults``; lock 3 of 3 items passed (2 locked files:
                                  the limits and the testbench), record 21 of 21
check-floorplan         5         passed (51.92 % at the floorplan, 56.02 % placed)
scan-shift-final        65        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final            2         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay         53        2.014 ns slow, 1.284 typical, 0.880 fast, limit 3.0 ns
idle-power              437       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco                     27        round 1: 77 port buffers added, 0 cells resized or moved,
                                  154 nets routed again, 0 router markers
signoff-eco             1,432     ``SIGNOFF PASS pcp-eco120: 31 passed; not applicable: rebuilt,
                                  levels, faults``; lock 2 of 2 items passed (2 locked files),
                                  record 22 of 22
eco-idle-power          397       5.403 of 44.059 mW at 120 MHz, 12.26 %
eco-insertion-delay     35        2.014 ns slow, 1.284 typical, 0.880 fast, as the base
eco-scan-shift          54        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck              1         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step    5         round 1's netlist equal to the base's, register by register
eco-port-wires          1         77 of 249 ports over 210 um before, none after; longest 204.9 um
======================  ========  ==================================================================

Base revision
=============

The base revision stays signed off, unchanged: SIGNOFF PASS for its whole
run with ``--release``, with the lock check passed on the clone (the locked
limits and testbench compared) and the record check passed, and every own
check passed. Its figures equal rel2's: setup +0.703 ns at the slow corner,
hold +0.221, +0.124 and +0.054 ns at the slow, typical and fast corners,
44.60 mW at full load, IR drop 1.005 mV (0.08 %), 0 DRC markers, LVS passed.

120 MHz revision
================

The 120 MHz revision is signed off by this run, on round 1 of its ECO
(``runs/eco_rounds.rst``). Its whole run with ``--release`` gave SIGNOFF
PASS with 31 checks passed. The frozen check judged round 1 against the base
DEF: 77 cells added, 0 resized, 0 moved, 0 removed, 155 nets rerouted, and
nothing that ``[frozen]`` keeps changed. The changed-cell goal read
0.1356 % of the base's 56,786 placed cells (at most 5 %). The lock check
passed, and the record check passed 22 of 22 figures against the rows that
the run eco1-full wrote. Setup +0.352 ns at the slow corner, hold +0.221,
+0.124 and +0.054 ns, 46.59 mW at full load, IR drop 1.048 mV (0.09 %),
0 DRC markers, LVS passed. Every own check passed, the round's equivalence
proof against the base's netlist and its port wires among them.

Hand-off views
==============

``make handoff`` took 343 s and wrote both revisions' GDS, LEF, netlist,
Liberty and SPEF at three corners and SDC of both modes, 22 files, none of
them committed. Each slow and fast SPEF is byte for byte the one that the
revision's sign-off run extracted (``cmp`` against ``parasitics/CORNER.spef``
of the run).

The base's agreement tables are rel2's, line for line: 38 of its 40 compared
figures within 10 ps, and ``cnt_sof``'s setup time 21.2 ps high at the slow
corner and 13.2 ps at the fast one, as ``runs/signoff_release2.rst``
explains. The base keeps that layout.

The 120 MHz revision's tables are below, output of ``make
handoff-agreement`` unchanged. All 40 compared figures agree within 10 ps,
the largest being 5.2 ps (late clock-to-output of ``li_data[36]`` and
``li_data[1]`` at the slow corner); ``cnt_sof``'s setup time is 2.4 ps low at
the slow corner and 0.7 ps low at the fast one. The block's slack equals
sign-off's own on every row that sign-off's table has (19 of 20 at the slow
corner, 18 of 20 at the fast one). They equal the tables made on eco1-full
but for the run's path. A probe over every port, not only these rows,
found two hold times at the slow corner 10.2 and 19.4 ps high in the views;
``runs/eco_rounds.rst`` lists it as a weakness.

eco120, slow_1p08V_125C::

    Revision eco120, corner slow_1p08V_125C: block on sign-off's parasitics against the timing view
    
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port             Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              cnt_sof          clk      1.207                1.207             1.626       1.623      -2.4               u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid        clk      1.403                1.403             1.430       1.428      -2.0               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              li_ready         clk      1.623                1.623             0.761       0.759      -1.7               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_data[5]      clk      2.912                2.912             -0.079      -0.081     -2.0               u_input.reg_data_q[5]$_DFFE_PP_/D
    setup time              cnt_data[7]      clk      -                    2.927             -0.094      -0.095     -1.7               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]   clk_axi  0.333                0.333             1.388       1.388      +0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_wstrb[3]   clk_axi  0.335                0.335             1.386       1.386      +0.4               u_axi.req_wstrb_o[3]$_DFFE_PP_/D
    hold time               s_axi_wstrb[0]   clk_axi  0.335                0.335             1.385       1.385      +0.1               u_axi.req_wstrb_o[0]$_DFFE_PP_/D
    hold time               s_axi_wdata[19]  clk_axi  0.342                0.342             1.379       1.379      +0.5               u_axi.req_wdata_o[19]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]  clk_axi  0.342                0.342             1.378       1.379      +0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    clock-to-output, late   li_data[36]      clk      1.255                1.255             5.028       5.034      +5.2               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[1]       clk      1.319                1.319             4.964       4.969      +5.2               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[18]      clk      1.359                1.359             4.925       4.929      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]      clk      1.404                1.404             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]      clk      1.404                1.404             4.879       4.883      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]   clk_axi  0.441                0.441             2.261       2.261      +0.1               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready     clk_axi  0.447                0.447             2.268       2.269      +0.6               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq              clk_axi  0.461                0.461             2.282       2.282      +0.4               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid     clk_axi  0.471                0.471             2.292       2.292      +0.4               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_arready    clk_axi  0.474                0.474             2.295       2.295      +0.5               u_axi.s_axi_arready$_DFF_PP0_/Q
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    
    Sign-off's slack is that of its timer's table (build/signoff/release-eco120/timing/func/slow_1p08V_125C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 19 rows that have both.
    
    AGREEMENT eco120 slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)

eco120, fast_1p32V_m40C::

    Revision eco120, corner fast_1p32V_m40C: block on sign-off's parasitics against the timing view
    
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port              Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              li_ready          clk      3.305                3.305             0.179       0.178      -1.1               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_sof           clk      3.388                3.388             0.546       0.545      -0.7               u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid         clk      3.461                3.461             0.473       0.472      -0.9               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              cnt_data[5]       clk      4.043                4.043             -0.109      -0.110     -0.6               u_input.reg_data_q[5]$_DFFE_PP_/D
    setup time              cnt_data[7]       clk      -                    4.052             -0.118      -0.119     -0.8               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]    clk_axi  0.101                0.101             0.616       0.616      -0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_awaddr[14]  clk_axi  0.101                0.101             0.616       0.616      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]   clk_axi  0.102                0.102             0.615       0.615      -0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    hold time               s_axi_araddr[14]  clk_axi  -                    0.103             0.614       0.614      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[21]   clk_axi  0.104                0.104             0.614       0.613      -0.2               u_axi.req_wdata_o[21]$_DFFE_PP_/D
    clock-to-output, late   li_data[36]       clk      3.145                3.145             2.037       2.039      +2.3               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[18]       clk      3.161                3.161             2.021       2.023      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[1]        clk      3.165                3.165             2.018       2.020      +2.3               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]       clk      3.175                3.175             2.007       2.009      +1.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]       clk      3.175                3.175             2.007       2.009      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]    clk_axi  0.149                0.149             0.967       0.966      -0.3               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready      clk_axi  0.151                0.151             0.968       0.968      +0.1               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq               clk_axi  0.154                0.154             0.971       0.971      +0.0               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid      clk_axi  0.159                0.159             0.976       0.976      +0.0               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_awready     clk_axi  0.159                0.159             0.977       0.977      +0.1               u_axi.s_axi_awready$_DFF_PP0_/Q
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    
    Sign-off's slack is that of its timer's table (build/signoff/release-eco120/timing/func/fast_1p32V_m40C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 18 rows that have both.
    
    AGREEMENT eco120 fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
