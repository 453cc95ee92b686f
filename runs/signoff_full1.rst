=====================================
Whole sign-off run full1 (layout r14)
=====================================

``signoff run signoff/pcp.toml`` on commit 8213926 with the layout of run r14,
started at 18:50 and read for this record after its checks had reported.
Every check of the function, logic, timing and layout groups passed except
two, and the kit's DRC deck found two rules broken.

The failing lines were::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
          s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          scan_in[1], scan_in[6], scan_in[7], scan_out[0]

and the main deck's reports held::

    back.lyrdb    M2.b    1289 markers, all at y = 748.515 to 748.565 um, x = 827.6 to 1611.7 um
    wells.lyrdb   NW.b1    258 markers, 1.66 um wide, y = 729.62 to 767.46 um

Diagnosis and fixes:

- The interface ignores address bits 1:0, so the four port bits are unread by
  design. They are listed under ``[[allow]]`` with that reason (commit
  74c1bb6).
- The ports were buffered at the start of global placement, when the scan
  inputs were unread and the scan outputs tied low. Stitching then wired them
  straight to logic. ``flow/scan_stitch.tcl`` now puts a ``sg13g2_buf_2`` on
  every scan port that meets anything but one buffer, marked dont_touch so
  that repair keeps it. On a trial layout electrical passed 19 of 19.
- Every M2.b marker lies on the common edge of line buffers 1 and 2, which
  the floorplan placed back to back with no space (line 2 at y = 684.18 um,
  line 1 from 748.54 um). Their Metal2 shapes came 0.05 um apart across the
  edge, and their wells closer than the 1.8 um of NW.b1. Two rows (7.56 um)
  are now left between them, and ``scripts/check_floorplan.py`` holds the gap
  between 1.8 and 7.56 um.

The table gives the checks' verdicts.

============================================  ==========================================
Checks                                        Verdict
============================================  ==========================================
lock, design, size, bench, coverage           pass
mutants                                       pass (30 of 30; control 19 of 20)
gatesim, equiv, rtl, crossings                pass
structure                                     fail (unread address bits)
placement, macros, grid, antenna, routing     pass
power, ir                                     pass
parasitics, corners, slack, clocks            pass
sdc, constrained, exceptions                  pass
electrical                                    fail (scan port buffers)
lvs                                           pass
drc                                           M2.b and NW.b1 markers in the main deck
============================================  ==========================================

The rtl check proved 18,004 of 18,412 compare points; 408 in the lanes' first
stage rest on 20,000 random cycles, as the check allows. The one control
mutant left, ``u_input.count_q`` without its reset, changes no behaviour the
specification defines: every read of the counter needs a flag that is reset,
and the only ways to open a view after reset write the counter in that cycle.
