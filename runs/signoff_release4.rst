======================================================================
Release 1.2: make signoff and make handoff from a clean clone (rel4)
======================================================================

Release 1.2 is commit 3b15a32. ``make signoff`` ran once, whole, in a fresh
clone of that commit with an empty ``build/``, laid beside the project's own
checkout so that the sign-off command's lock check had the locked files to
compare, on 8 threads. ``make handoff`` ran next in the same clone. Both ran
on 2026-12-21, from 13:18 to 14:57 UTC. ``make signoff`` took 91 minutes
(5,483 s) and ended::

    Passed: layout signoff-full check-floorplan scan-shift-final xcheck-final insertion-delay idle-power eco-eco120 signoff-eco120 eco-idle-power-eco120 eco-insertion-delay-eco120 eco-scan-shift-eco120 eco-xcheck-eco120 eco-equivalence-step-eco120 eco-port-wires-eco120 eco-eco130 signoff-eco130 eco-idle-power-eco130 eco-insertion-delay-eco130 eco-scan-shift-eco130 eco-xcheck-eco130 eco-equivalence-step-eco130 eco-port-wires-eco130
    Failed: none
    Not run: none
    RELEASE PASSED

Unchanged layouts
=================

Release 1.1's run rel3 recorded no digest of its DEF files, and its
``build/`` was not kept: it lies outside the checkout, on a machine that was
since replaced. So release 1.1's commit dc264e2 was built again in a clone of
its own with an empty ``build/``, on the machine and the day of rel4: the
flow to the routed GDS and DEF, the base's sign-off extraction (``signoff
run signoff/pcp.toml --only corners,parasitics``) and ``make eco``. Its
files were compared with rel4's:

- Base, ``6_final.def``: SHA-256
  ``6d9b610665b14ad08b76783ac641aa3ec346f77229e3b7e33c43ed6062911ffd`` in
  both; the GDS equal but for the dates (``scripts/gds_digest.py``,
  8,601,828 records).
- 120 MHz revision, round 1, ``6_final.def``: SHA-256
  ``02e9b6d37d05cb41d34468a730d05b5d25bd34e2995730888f9057b232d1310e`` in
  both; the GDS equal but for the dates (8,606,303 records).

The base's DEF is therefore release 1.1's byte for byte, and so is the
120 MHz revision's round-1 DEF, as far as the layout flow rebuilds the same
files from the same commit; every sign-off figure of both revisions also
equals rel3's (below). The 130 MHz grade's round-1 DEF has the SHA-256
``bcb7d72e5e7939f7638aa295da2c1377fa35111c7d130520e609cbf116750af8``, the
same as that of the grade's round 1 made in the project's checkout, on which
the kit's extra DRC rules ran (``drc_extra_eco130.rst``); the two GDS are
equal but for the dates (8,611,764 records). The record check of the grade
passed 22 of 22 figures, each equal to the row that the run eco130-1-full
wrote.

Steps
=====

==============================  ========  ==================================================================
Step                            Time (s)  Result
==============================  ========  ==================================================================
layout                          181       RTL to merged GDS and DEF
signoff-full                    1,152     ``SIGNOFF PASS pcp: 30 passed; not applicable: frozen, rebuilt,
                                          levels, faults``; lock 3 of 3 items passed (2 locked files:
                                          the limits and the testbench), record 21 of 21
check-floorplan                 2         passed (51.92 % at the floorplan, 56.02 % placed)
scan-shift-final                48        8 chains, 5,064 flops, no mismatch (routed netlist)
xcheck-final                    1         no unknown control output in 400 cycles, RTL and routed netlist
insertion-delay                 37        2.014 ns slow, 1.284 typical, 0.880 fast, limit 3.0 ns
idle-power                      366       5.179 of 42.181 mW, 12.28 % (limit 15 %)
eco-eco120                      25        round 1: 77 port buffers added, 0 cells resized or moved,
                                          0 router markers
signoff-eco120                  1,238     ``SIGNOFF PASS pcp-eco120: 31 passed; not applicable: rebuilt,
                                          levels, faults``; lock 2 of 2 items passed (2 locked files),
                                          record 22 of 22
eco-idle-power-eco120           429       5.403 of 44.059 mW at 120 MHz, 12.26 %
eco-insertion-delay-eco120      42        2.014 ns slow, 1.284 typical, 0.880 fast, as the base
eco-scan-shift-eco120           57        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco120               1         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco120     5         round 1's netlist equal to the base's, register by register
eco-port-wires-eco120           1         77 of 249 ports over 210 um before, none after; longest 204.9 um
eco-eco130                      38        round 1: 98 cells resized, 36 of them on another site (10.98 um
                                          at most), 267 nets routed again, 0 router markers; the router
                                          read -0.2918 ns before and +0.0010 ns after at the slow corner
signoff-eco130                  1,334     ``SIGNOFF PASS pcp-eco130: 31 passed; not applicable: rebuilt,
                                          levels, faults``; lock 2 of 2 items passed (2 locked files),
                                          record 22 of 22
eco-idle-power-eco130           437       5.853 of 47.752 mW at 130 MHz, 12.26 %
eco-insertion-delay-eco130      38        2.015 ns slow, 1.284 typical, 0.880 fast, same tree
eco-scan-shift-eco130           47        8 chains, 5,064 flops, no mismatch (routed netlist)
eco-xcheck-eco130               0         no unknown control output in 400 cycles (routed netlist)
eco-equivalence-step-eco130     3         round 1's netlist equal to the 120 MHz revision's, register by
                                          register
eco-port-wires-eco130           1         77 of 249 ports over 210 um in the base, none in round 1;
                                          longest 204.9 um
==============================  ========  ==================================================================

Base revision
=============

The base revision stays signed off, unchanged: SIGNOFF PASS for its whole
run with ``--release``, with the lock check passed on the clone (the locked
limits and testbench compared) and the record check passed, and every own
check passed. Its figures equal rel3's: setup +0.703 ns at the slow corner,
hold +0.221, +0.124 and +0.054 ns at the slow, typical and fast corners,
44.60 mW at full load, IR drop 1.005 mV (0.08 %), 0 DRC markers, LVS passed.

120 MHz revision
================

The 120 MHz revision stays signed off on round 1 of its ECO, unchanged: SIGNOFF
PASS with ``--release`` and 31 checks passed, the frozen check's counts
against the base DEF as in rel3 (77 cells added, 0 resized, 0 moved, 0
removed), the changed-cell goal at 0.1356 % and the record check 22 of 22.
Setup +0.352 ns at the slow corner, hold +0.221, +0.124 and +0.054 ns,
46.59 mW at full load, IR drop 1.048 mV (0.09 %), 0 DRC markers, LVS passed.
Every own check passed, the round's equivalence proof against the base's
netlist and its port wires among them.

130 MHz grade
=============

The 130 MHz grade is signed off by this run, on its round 1
(``runs/eco_rounds.rst``). Its whole run with ``--release`` gave SIGNOFF
PASS with 31 checks passed: the 30 of the run eco130-1-full and the lock
check, which a run without ``--release`` does not make. The frozen check
judged round 1 against the base DEF: 77 cells added (the 120 MHz revision's
port buffers), 98 resized, 36 moved, 0 removed, 786 nets rerouted, and no
change to the ports, pins, pin order, outline, logic, clock tree or the
grid's top layers. The goals read 7.692 ns on ``clk`` (at most 7.692),
15.384 ns on ``s_axi_aclk`` (at most 15.385) and 0.3716 % changed cells (at
most 5 %). Setup +0.014 ns at the slow corner (+0.014249), on
``u_window.g_issue[0].g_two_groups.coef_q[74]`` to
``g_lane[0].u_lane.edge_sum[29]``; hold +0.221, +0.124 and +0.054 ns at the
slow, typical and fast corners; the least port slack +0.820 ns (``cnt_sof``
setup at the slow corner); 50.49 mW at full load with the workload at
7.692 ns; IR drop 1.136 mV (0.09 %); 0 DRC markers; LVS passed. The rtl
check passed with the same note as the other revisions': 406 of 18,412
compare points rest on 20,000 random cycles and not on a proof. Every own
check passed on the grade's routed netlist.

Hand-off views
==============

``make handoff`` took 440 s and wrote the three revisions' GDS, LEF, netlist,
Liberty and SPEF at three corners and SDC of both modes, 33 files, none of
them committed. Each SPEF is byte for byte the one that the revision's
sign-off run extracted (``cmp`` against ``parasitics/CORNER.spef`` of the
run, all nine). Every Liberty view was written with each gate input timed
alone (``tools/view_timer.tcl``).

All six agreement tables have the block's slack equal to sign-off's own on
every row that sign-off's table has. The base's tables are rel2's and rel3's
line for line: 38 of its 40 compared figures within 10 ps, and ``cnt_sof``'s
setup time 21.2 ps high at the slow corner and 13.2 ps at the fast one, as
``runs/signoff_release2.rst`` explains. The 120 MHz revision's tables are
rel3's line for line: all 40 compared figures within 10 ps, the largest
5.2 ps. The grade's tables are below, output of ``make handoff-agreement``
unchanged: all 40 compared figures within 10 ps, the largest 5.2 ps (late
clock-to-output of ``li_data[36]`` and ``li_data[1]`` at the slow corner).

A probe over every timed port figure of the agreement's figure files, not
only the compared rows (490 figures a corner; a script outside the
repository that reads them with ``scripts/handoff_agreement.py``), found:

==========  ===============  =================  ===============================================================
Revision    Corner           Over 10 ps         Largest
==========  ===============  =================  ===============================================================
base        slow             2                  ``cnt_sof`` setup +21.2 ps, hold -18.7 ps; next ``cnt_data[31]``
                                                setup +9.7 ps
base        fast             2                  ``cnt_sof`` setup +13.2 ps, hold -11.8 ps; next ``cnt_data[31]``
                                                setup +8.0 ps
eco120      slow             0                  ``li_data[33]`` late clock-to-output +5.5 ps
eco120      fast             0                  ``li_data[2]`` late clock-to-output +2.4 ps
eco130      slow             0                  ``li_data[33]`` late clock-to-output +5.6 ps
eco130      fast             0                  ``li_data[2]`` late clock-to-output +2.4 ps
==========  ===============  =================  ===============================================================

The input hold times that release 1.1's 120 MHz views read 10 to 19 ps high
at the slow corner now read between -0.4 and +3.0 ps against the block in
both ECO revisions (``cnt_valid`` +2.8, ``cnt_data[16]`` +2.5, ``cnt_data[0]``
+2.5 ps), and between -0.2 and +1.4 ps at the fast corner. The typical
corner's views were not compared.

eco130, slow_1p08V_125C::

    Revision eco130, corner slow_1p08V_125C: block on sign-off's parasitics against the timing view

    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port             Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              cnt_sof          clk      0.820                0.820             1.626       1.623      -2.4               u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid        clk      1.016                1.016             1.430       1.428      -2.0               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              li_ready         clk      1.270                1.270             0.760       0.759      -1.7               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_data[5]      clk      2.525                2.525             -0.079      -0.081     -2.1               u_input.reg_data_q[5]$_DFFE_PP_/D
    setup time              cnt_data[7]      clk      -                    2.540             -0.094      -0.096     -1.7               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]   clk_axi  0.333                0.333             1.388       1.388      +0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_wstrb[3]   clk_axi  0.335                0.335             1.386       1.386      +0.4               u_axi.req_wstrb_o[3]$_DFFE_PP_/D
    hold time               s_axi_wstrb[0]   clk_axi  0.335                0.335             1.385       1.385      +0.1               u_axi.req_wstrb_o[0]$_DFFE_PP_/D
    hold time               s_axi_wdata[19]  clk_axi  0.342                0.342             1.379       1.379      +0.5               u_axi.req_wdata_o[19]$_DFFE_PP_/D
    hold time               scan_in[3]       clk      0.342                0.342             1.372       1.375      +2.6               u_rst_core.stage1_q$_DFF_P_/SCD
    clock-to-output, late   li_data[36]      clk      0.902                0.902             5.028       5.034      +5.2               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[1]       clk      0.967                0.967             4.964       4.969      +5.2               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[18]      clk      1.006                1.006             4.925       4.929      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]      clk      1.052                1.052             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]      clk      1.052                1.052             4.879       4.884      +4.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]   clk_axi  0.441                0.441             2.261       2.261      +0.1               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready     clk_axi  0.447                0.447             2.268       2.269      +0.6               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq              clk_axi  0.461                0.461             2.282       2.282      +0.4               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid     clk_axi  0.471                0.471             2.292       2.292      +0.4               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_arready    clk_axi  0.474                0.474             2.295       2.295      +0.5               u_axi.s_axi_arready$_DFF_PP0_/Q
    ======================  ===============  =======  ===================  ================  ==========  =========  =================  ======================================

    Sign-off's slack is that of its timer's table (build/signoff/release-eco130/timing/func/slow_1p08V_125C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 19 rows that have both.

    AGREEMENT eco130 slow_1p08V_125C: 20 rows, 0 over 10 ps (marked *)

eco130, fast_1p32V_m40C::

    Revision eco130, corner fast_1p32V_m40C: block on sign-off's parasitics against the timing view

    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    Figure                  Port              Clock    Sign-off slack (ns)  Block slack (ns)  Block (ns)  View (ns)  View - block (ps)  Register pin on the block's path
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================
    setup time              li_ready          clk      2.952                2.952             0.179       0.178      -1.1               u_output.read_ptr_q[3]$_DFFE_PP0P_/D
    setup time              cnt_sof           clk      3.001                3.001             0.546       0.545      -0.7               u_input.early_count_q[7]$_DFFE_PP0P_/D
    setup time              cnt_valid         clk      3.074                3.074             0.473       0.472      -0.9               u_input.reg_data_q[18]$_DFFE_PP_/D
    setup time              cnt_data[5]       clk      3.656                3.656             -0.109      -0.110     -0.6               u_input.reg_data_q[5]$_DFFE_PP_/D
    setup time              cnt_data[7]       clk      -                    3.665             -0.118      -0.119     -0.8               u_input.reg_data_q[7]$_DFFE_PP_/D
    hold time               s_axi_wstrb[1]    clk_axi  0.101                0.101             0.616       0.616      -0.1               u_axi.req_wstrb_o[1]$_DFFE_PP_/D
    hold time               s_axi_awaddr[14]  clk_axi  0.101                0.101             0.616       0.616      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[25]   clk_axi  0.102                0.102             0.615       0.615      -0.1               u_axi.req_wdata_o[25]$_DFFE_PP_/D
    hold time               s_axi_araddr[14]  clk_axi  -                    0.103             0.614       0.614      +0.0               u_axi.req_addr_o[14]$_DFFE_PP_/D
    hold time               s_axi_wdata[21]   clk_axi  0.104                0.104             0.614       0.613      -0.2               u_axi.req_wdata_o[21]$_DFFE_PP_/D
    clock-to-output, late   li_data[36]       clk      2.793                2.793             2.037       2.039      +2.2               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[18]       clk      2.809                2.809             2.021       2.023      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[1]        clk      2.812                2.812             2.018       2.020      +2.3               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[19]       clk      2.823                2.823             2.007       2.009      +1.6               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, late   li_data[48]       clk      2.823                2.823             2.007       2.009      +1.7               u_output.read_ptr_q[0]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_bresp[1]    clk_axi  0.149                0.149             0.967       0.966      -0.3               u_axi.s_axi_bresp[1]$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_wready      clk_axi  0.151                0.151             0.968       0.968      +0.1               u_axi.s_axi_wready$_DFF_PP0_/Q
    clock-to-output, early  irq               clk_axi  0.154                0.154             0.971       0.971      +0.0               u_axi.irq_o$_DFF_P_/Q
    clock-to-output, early  s_axi_bvalid      clk_axi  0.159                0.159             0.976       0.976      +0.0               u_axi.s_axi_bvalid$_DFFE_PP0P_/Q
    clock-to-output, early  s_axi_awready     clk_axi  0.159                0.159             0.977       0.977      +0.1               u_axi.s_axi_awready$_DFF_PP0_/Q
    ======================  ================  =======  ===================  ================  ==========  =========  =================  ======================================

    Sign-off's slack is that of its timer's table (build/signoff/release-eco130/timing/func/fast_1p32V_m40C/sta.tsv) for the port as endpoint, or for the register
    pin whose worst path starts at the port; '-' where that path starts elsewhere.
    The block's slack is within 0.0 ps of sign-off's on the 18 rows that have both.

    AGREEMENT eco130 fast_1p32V_m40C: 20 rows, 0 over 10 ps (marked *)
