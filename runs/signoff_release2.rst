====================================================================
Release 1.0: make signoff and make handoff from a clean clone (rel2)
====================================================================

Release 1.0 is commit e41c3a1. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-21. ``make signoff`` took 76 minutes (4,588 s) and ended::

    Passed: layout signoff-full check-floorplan scan-shift-final xcheck-final insertion-delay idle-power eco eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-frozen
    Failed: signoff-eco
    Not run: none
    RELEASE FAILED

The base's DEF equals those of runs r18 and rel1 byte for byte, and its GDS
equals r18's record for record but for the dates in its headers
(``scripts/gds_digest.py``; a copy with one byte changed and a copy cut short
each failed it). The steps and their results are listed below.

======================  ========  ==================================================================
Step                    Time (s)  Result
======================  ========  ==================================================================
layout                  284       RTL to merged GDS and DEF
signoff-full            1,536     ``SIGNOFF PASS pcp: 30 passed; not applicable: frozen, rebuilt,
                                  levels, faults``; lock 2 of 2 items passed, record 21 of 21
check-floorplan         5         passed (51.92 % at the floorplan, 56.02 % placed)
scan-shift-final        63        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final            1         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay         52        2.014 ns slow, 1.284 typical, 0.880 fast, limit 3.0 ns
idle-power              421       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco                     0         round 0, the base database
signoff-eco             1,640     ``SIGNOFF FAIL pcp-eco120: 29 passed; failed: frozen, goals;
                                  not applicable: rebuilt, levels, faults``; lock 1 of 1 item
                                  passed, record 21 of 21
eco-idle-power          467       5.403 of 44.013 mW at 120 MHz, 12.28 %
eco-insertion-delay     59        2.014 ns slow, 1.284 typical, 0.880 fast, as the base
eco-scan-shift          59        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck              1         no unknown control output in 400 cycles (routed netlist)
eco-frozen              0         DEF, GDS and netlist equal to the base's
======================  ========  ==================================================================

Base revision
=============

The base revision is signed off by this run. Its whole run with
``--release`` gave SIGNOFF PASS, with the lock check passed on the clone and
the record check passed against ``runs/signoff.csv``, and every own check
passed, scan shift and the four-state reset check on the routed netlist that
the hand-off carries. Its figures equal those of run rel1 but for the RTL
simulation time: setup +0.703 ns at the slow corner, hold +0.221, +0.124 and
+0.054 ns at the slow, typical and fast corners, 44.60 mW at full load, IR
drop 1.005 mV (0.08 %), 0 DRC markers, LVS passed.

120 MHz revision
================

The 120 MHz revision is not signed off. Its two failed checks are the tool
rows of ``signoff/pending``, which ``--release`` does not accept: the frozen
check stops with "frozen.start is the final layout itself", because round 0
is the base database, and the goal on the changed-cell share has no figure
without it (4 of its 5 goals passed). ``make eco-frozen`` stands in for both
and passed. Every other check passed at 8.333 ns: setup +0.352 ns at the
slow corner, hold +0.221, +0.124 and +0.054 ns, 46.54 mW at full load, IR
drop 1.049 mV (0.09 %), and the lock and record checks.

Hand-off views
==============

``make handoff`` took 369 s and wrote both revisions' GDS, LEF, netlist,
Liberty and SPEF at three corners and SDC of both modes, 22 files, none of
them committed. Each SPEF is byte for byte the one that the revision's
sign-off run extracted (``cmp`` against ``parasitics/CORNER.spef`` of the
run), and ``scripts/check_signoff_input.py`` found each run's report to have
read the revision's DEF as it is. Each Liberty view was written from that
SPEF, one corner a session.

``make handoff-agreement``, run by ``make handoff`` for each revision, timed
the routed block and each view with sign-off's timer and the hand-off
``func`` constraints. The tables below are its output
(``scripts/handoff_agreement.py``), unchanged. For each corner they give the
five input and five output ports of least setup slack and of least hold
slack: the setup or hold time of an input at the block's boundary, or the
late or early clock-to-output of an output, on the block and in the view.
The block's slack equals sign-off's own on every row that sign-off's table
has (18 of 20 in each table). Sign-off's table gives each endpoint's worst
path only; the other two rows are inputs whose register's worst path starts
elsewhere, shown as '-'.

Of the 80 compared figures, 76 agree within 10 ps, with 9.1 ps the largest
difference. The four others are the setup time of ``cnt_sof`` in both
revisions, which the views give 21.2 ps high at the slow corner and 13.2 ps
high at the fast one, so that a chip reads it pessimistic. ``cnt_sof``'s
input buffer sits at the end of a 107 fF wire (the slow corner's SPEF). The
view stands for that wire by a lumped pin capacitance, on which the
neighbour's driving cell (``sg13g2_buf_4``) is slower than on the block's
resistive wire, where the far end's capacitance is partly shielded.
``cnt_data[30]`` and ``cnt_valid`` show the same effect at 9.1 and 8.3 ps.
The clock-to-output figures agree within 5 ps with the hand-off SDC's
derates applied to the view's cell, as the agreement run applies them. The
views' delay arcs carry no derate: in a trial on the rel1 layout before this
run, with the derates left out of the view's session and the block timed by
the router's timer, the late clock-to-output of ``li_data[18]`` read 231 ps
low and the early one of ``s_axi_bresp[1]`` 119 ps high at the slow corner.
The integration notes say how a chip applies the derates.

The figures of the two revisions are the same, since they share the layout;
their slacks differ by the period.

base, slow_1p08V_125C::

    Revision base, corner slow_1p08V_125C: block on sign-off's parasitics against the timing view

    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port             Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              cnt_sof          clk      1.521                1.521             1.521       1.542      +21.2 *            u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid        clk      1.739                1.739             1.302       1.311      +8.3               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              li_ready         clk      1.940                1.940             0.632       0.634      +1.9               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_data[30]     clk      -                    3.249             -0.207      -0.198     +9.1               u_input.reg_data_q[30]$_DFFE_PP_/D
    setup time              cnt_data[7]      clk      -                    3.253             -0.212      -0.210     +1.6               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]   clk_axi  0.333                0.333             1.388       1.388      +0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_wstrb[3]   clk_axi  0.335                0.335             1.386       1.386      +0.4               u_axi.req_wstrb_o[3]$_DFFE_PP_/D
    hold time               s_axi_wstrb[0]   clk_axi  0.335                0.335             1.385       1.385      +0.1               u_axi.req_wstrb_o[0]$_DFFE_PP_/D
    hold time               s_axi_wdata[19]  clk_axi  0.342                0.342             1.379       1.379      +0.5               u_axi.req_wdata_o[19]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]  clk_axi  0.342                0.342             1.378       1.379      +0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    clock-to-output, late   li_data[18]      clk      1.547                1.547             4.925       4.929      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]      clk      1.593                1.593             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]      clk      1.593                1.593             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[36]      clk      1.612                1.612             4.860       4.865      +5.0               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[23]      clk      1.618                1.618             4.853       4.858      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]   clk_axi  0.441                0.441             2.261       2.261      +0.1               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready     clk_axi  0.447                0.447             2.268       2.269      +0.6               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq              clk_axi  0.461                0.461             2.282       2.282      +0.4               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid     clk_axi  0.471                0.471             2.292       2.292      +0.4               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_arready    clk_axi  0.474                0.474             2.295       2.295      +0.5               u_axi.s_axi_arready$_DFF_PP0_/Q
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================

    Sign-off's slack is that of its timer's table (build/signoff/release/timing/func/slow_1p08V_125C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 18 rows that have both.

    AGREEMENT base slow_1p08V_125C: 20 rows, 1 over 10 ps (marked *)

base, fast_1p32V_m40C::

    Revision base, corner fast_1p32V_m40C: block on sign-off's parasitics against the timing view

    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port              Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              li_ready          clk      3.548                3.548             0.125       0.125      +0.6               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_sof           clk      3.638                3.638             0.504       0.517      +13.2 *            u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid         clk      3.723                3.723             0.420       0.426      +6.1               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              cnt_data[5]       clk      4.308                4.308             -0.166      -0.164     +1.5               u_input.reg_data_q[5]$_DFFE_PP_/D
    setup time              cnt_data[7]       clk      -                    4.318             -0.176      -0.175     +1.3               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]    clk_axi  0.101                0.101             0.616       0.616      -0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_awaddr[14]  clk_axi  0.101                0.101             0.616       0.616      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]   clk_axi  0.102                0.102             0.615       0.615      -0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    hold time               s_axi_araddr[14]  clk_axi  -                    0.103             0.614       0.614      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[21]   clk_axi  0.104                0.104             0.614       0.613      -0.2               u_axi.req_wdata_o[21]$_DFFE_PP_/D
    clock-to-output, late   li_data[18]       clk      3.350                3.350             2.021       2.023      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]       clk      3.364                3.364             2.007       2.009      +1.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]       clk      3.364                3.364             2.007       2.008      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[23]       clk      3.372                3.372             1.999       2.001      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[26]       clk      3.389                3.389             1.982       1.984      +1.6               u_output.read_ptr_q[3]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]    clk_axi  0.149                0.149             0.967       0.966      -0.3               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready      clk_axi  0.151                0.151             0.968       0.968      +0.1               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq               clk_axi  0.154                0.154             0.971       0.971      +0.0               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid      clk_axi  0.159                0.159             0.976       0.976      +0.0               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_awready     clk_axi  0.159                0.159             0.977       0.977      +0.1               u_axi.s_axi_awready$_DFF_PP0_/Q
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================

    Sign-off's slack is that of its timer's table (build/signoff/release/timing/func/fast_1p32V_m40C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 18 rows that have both.

    AGREEMENT base fast_1p32V_m40C: 20 rows, 1 over 10 ps (marked *)

eco120, slow_1p08V_125C::

    Revision eco120, corner slow_1p08V_125C: block on sign-off's parasitics against the timing view

    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port             Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              cnt_sof          clk      1.312                1.312             1.521       1.542      +21.2 *            u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid        clk      1.531                1.531             1.302       1.311      +8.3               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              li_ready         clk      1.752                1.752             0.632       0.634      +1.9               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_data[30]     clk      -                    3.041             -0.207      -0.198     +9.1               u_input.reg_data_q[30]$_DFFE_PP_/D
    setup time              cnt_data[7]      clk      -                    3.045             -0.212      -0.210     +1.6               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]   clk_axi  0.333                0.333             1.388       1.388      +0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_wstrb[3]   clk_axi  0.335                0.335             1.386       1.386      +0.4               u_axi.req_wstrb_o[3]$_DFFE_PP_/D
    hold time               s_axi_wstrb[0]   clk_axi  0.335                0.335             1.385       1.385      +0.1               u_axi.req_wstrb_o[0]$_DFFE_PP_/D
    hold time               s_axi_wdata[19]  clk_axi  0.342                0.342             1.379       1.379      +0.5               u_axi.req_wdata_o[19]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]  clk_axi  0.342                0.342             1.378       1.379      +0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    clock-to-output, late   li_data[18]      clk      1.359                1.359             4.925       4.929      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]      clk      1.404                1.404             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]      clk      1.404                1.404             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[36]      clk      1.424                1.424             4.860       4.865      +5.0               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[23]      clk      1.430                1.430             4.853       4.858      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]   clk_axi  0.441                0.441             2.261       2.261      +0.1               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready     clk_axi  0.447                0.447             2.268       2.269      +0.6               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq              clk_axi  0.461                0.461             2.282       2.282      +0.4               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid     clk_axi  0.471                0.471             2.292       2.292      +0.4               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_arready    clk_axi  0.474                0.474             2.295       2.295      +0.5               u_axi.s_axi_arready$_DFF_PP0_/Q
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================

    Sign-off's slack is that of its timer's table (build/signoff/release-eco120/timing/func/slow_1p08V_125C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 18 rows that have both.

    AGREEMENT eco120 slow_1p08V_125C: 20 rows, 1 over 10 ps (marked *)

eco120, fast_1p32V_m40C::

    Revision eco120, corner fast_1p32V_m40C: block on sign-off's parasitics against the timing view

    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port              Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              li_ready          clk      3.359                3.359             0.125       0.125      +0.6               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_sof           clk      3.430                3.430             0.504       0.517      +13.2 *            u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid         clk      3.514                3.514             0.420       0.426      +6.1               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              cnt_data[5]       clk      4.100                4.100             -0.166      -0.164     +1.5               u_input.reg_data_q[5]$_DFFE_PP_/D
    setup time              cnt_data[7]       clk      -                    4.110             -0.176      -0.175     +1.3               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]    clk_axi  0.101                0.101             0.616       0.616      -0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_awaddr[14]  clk_axi  0.101                0.101             0.616       0.616      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]   clk_axi  0.102                0.102             0.615       0.615      -0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    hold time               s_axi_araddr[14]  clk_axi  -                    0.103             0.614       0.614      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[21]   clk_axi  0.104                0.104             0.614       0.613      -0.2               u_axi.req_wdata_o[21]$_DFFE_PP_/D
    clock-to-output, late   li_data[18]       clk      3.161                3.161             2.021       2.023      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]       clk      3.175                3.175             2.007       2.009      +1.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]       clk      3.176                3.176             2.007       2.008      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[23]       clk      3.183                3.183             1.999       2.001      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[26]       clk      3.200                3.200             1.982       1.984      +1.6               u_output.read_ptr_q[3]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]    clk_axi  0.149                0.149             0.967       0.966      -0.3               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready      clk_axi  0.151                0.151             0.968       0.968      +0.1               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq               clk_axi  0.154                0.154             0.971       0.971      +0.0               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid      clk_axi  0.159                0.159             0.976       0.976      +0.0               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_awready     clk_axi  0.159                0.159             0.977       0.977      +0.1               u_axi.s_axi_awready$_DFF_PP0_/Q
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================

    Sign-off's slack is that of its timer's table (build/signoff/release-eco120/timing/func/fast_1p32V_m40C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 18 rows that have both.

    AGREEMENT eco120 fast_1p32V_m40C: 20 rows, 1 over 10 ps (marked *)
