==================================================================
Equivalence proofs from the RTL to every routed netlist (eq1)
==================================================================

Run eq1 proved the routed netlist of each of the four layouts of release 1.3
equal to the netlist that it was made from. With the proof of each placed
netlist against the RTL, the RTL, the placed netlist, the routed netlist and
every ECO round are now linked by proofs alone. The sign-off command's rtl
check, which rests 406 of its 18,412 compare points (405 in the derivative)
on 20,000 random cycles, is unchanged and stands beside these proofs.

The proofs ran on 2026-12-21 in a worktree of the code of commit 160dd71, on
copies of the placed and routed databases that the release run rel5 built
from commit aa5db54 (``signoff_release5.rst``, whose routed DEFs came from
the same folders). No file of the RTL, constraints or flow has changed since
aa5db54. Each proof ran alone, on 8 threads, through its make target, with
the copied databases given to make as up to date (``make -o``), so that no
layout was rebuilt.

Proofs
======

The table gives each link of the chain, the target that proves it, the
equivalence checker's own time and the time of the whole target, which also
writes both netlists from their databases. Every proof passed with exit 0.

==================================  ==========================================  =============================  =======  ======
Link                                Make target                                 Claim                          Checker  Whole
==================================  ==========================================  =============================  =======  ======
RTL to base, placed                 ``make equivalence``                        registers free, scan held off  15.3 s   16 s
Base, placed to routed              ``make equivalence-routed``                 5,076 registers paired         1.6 s    2.1 s
Base, routed to 120 MHz round 1     ``make eco-equivalence-step``               5,076 registers paired         1.4 s    2.1 s
120 MHz round 1 to 130 MHz round 1  ``make eco-equivalence-step``               5,076 registers paired         1.6 s    2.3 s
                                    ``ECO_REVISION=eco130``
RTL to derivative, placed           ``make equivalence LAYOUT=compact``         registers free, scan held off  15.5 s   16 s
Derivative, placed to routed        ``make equivalence-routed LAYOUT=compact``  5,076 registers paired         1.9 s    2.4 s
==================================  ==========================================  =============================  =======  ======

A first run of each routed proof gave the same verdict in 1.8 s (base) and
2.0 s (derivative). Each placed-to-routed proof compared 28,579 points
(117 outputs, 25,356 register inputs and 3,106 pins of the 11 SRAM macros)
and paired every register by name, with no clone, rename or complement. It
needed no setting beyond the post-route step's. The derivative's proof reads
the derivative's own placed database, so it holds when the derivative gets a
synthesis of its own.

Between placement and routing
=============================

The table counts what the flow changed between the placed netlist and the
routed one, from the two netlists that each proof wrote, by the names that
the flow gives the cells it adds.

==================================================  ========  ==========
Change                                              Base      Derivative
==================================================  ========  ==========
Clock-tree buffers and inverters                    1,024     918
Repair buffers (rebuffering, fanout, slew, load)    1,950     2,038
Gates remapped by timing repair                     986       796
Hold buffers                                        459       470
Port buffers                                        0         87
Delay cells on ``clk_axi``                          15        13
Antenna diodes                                      2         2
Fill and decap cells                                127,685   74,693
Placed cells resized                                1,473     1,586
Placed cells removed, not counting tie cells        2,585     2,390
==================================================  ========  ==========

The derivative's routed netlist holds 87 cells named as port buffers, as
many as the clock-tree stage's log of rel5 reports buffered, so later repair
renamed or removed none. The 105 that the README gave when this record was
written came from the log of an earlier layout at placement density 0.72,
not c14's 0.68. Release 1.4's layout (pw10, rebuilt by rel6) holds 93.

The proofs went through all of these. They left out only the fill and decap
cells, which have no signal pin, and the two antenna diodes, which only load
a net (``cnt_data[23]`` and ``li_ready`` in the base), and they compare the
SRAM macros at their pins.

Seen to fail
============

``make equivalence-routed-fault`` copies the routed database with one cell
changed (``flow/change_cell.tcl``) and passes only when the routed proof then
fails with a difference. Each row below was run once.

===================================================  ===========================================================
Run                                                  Result
===================================================  ===========================================================
Base, ``_044060_`` changed from nand2 to nor2        proof failed with a difference at 145 points, first at
                                                     ``u_regs.ack_rdata_o[11]``, and named ``_044060_`` as the cause
Derivative, the same cell                            the same
Base, ``FAULT_NAMES='remap*'``: ``remap16538``,      proof failed, first at ``u_window.centre_c_q[0]``, and
a gate that timing repair made                       named ``remap16538``
Derivative, ``FAULT_NAMES='remap*'``:                proof failed, first at ``g_lane[0].u_lane.edge_sum[1]``,
``remap15840``                                       and named ``remap15840``
Base, good netlist, ``EQUIVALENCE_WALL=1``           no answer within 1 s, target failed
Placed database missing                              target failed before the proof
120 MHz revision with a second round, a copy of      round 1 passed, round 2 failed, target failed
round 1 with ``remap16538`` changed
120 MHz revision with that copy as round 1 and       target failed at round 1
again as round 2
===================================================  ===========================================================

The last row shows what the change to ``eco-equivalence-step`` in commit
ad93ffe gained. Before it, the target proved only the last round against the
one before it, so a faulty round followed by an equal one would have passed.
That was read from the old recipe and not run, because its nested make would
have rebuilt the rounds.

ECO rounds
==========

Round 0 of a revision is its start as it stands: the base's routed database
for the 120 MHz revision, and that revision's last round for the 130 MHz
grade. Round 1 of each was proved against its round 0, so the chain runs
RTL, base placed, base routed, 120 MHz round 1, 130 MHz round 1. The grade's
round 0, which only re-timed the 120 MHz revision's round 1 at 130 MHz (run
g0 of ``eco_rounds.rst``), changed no cell, and the 120 MHz revision's proof
covers it. Each revision has one round now, and later rounds are proved in
turn.

The cal1k derivative
====================

The cal1k derivative's chain has the same two links, run on layout
cal1k-13 in the project's checkout. ``make equivalence LAYOUT=cal1k``
proved its placed netlist against its RTL (the design file's sources, with
the store of ``rtl/cal1k/``) with exit 0, in the mode of the other layouts,
and ``make equivalence-routed LAYOUT=cal1k`` its routed netlist against the
placed one register by register with exit 0. Both were seen to fail on bad
netlists, each row run once:

===================================================  ===========================================================
Faulty copy                                          Result
===================================================  ===========================================================
Routed database, one nand2 changed to nor2           routed proof failed, suspect ``_38970_``, target failed
(``make equivalence-routed-fault``)
Routed database, ``FAULT_NAMES='remap*'``            routed proof failed, suspect ``remap13255``, target failed
Placed netlist of the RTL proof's inputs, one nand2  no answer: INCONCLUSIVE (exit 2) after 466 s of its 600 s
(``_38976_``) changed to nor2, run by hand in a      budget, no relation between the registers found; the
copy of the proof's folder                           target counts that as a failure
===================================================  ===========================================================

The proof against the RTL thus failed on its bad netlist by giving no
answer, not by finding the difference, which a proof that pairs no
registers may not do within its budget. The target fails on any exit but 0,
so an undecided proof counts as a failure.

Planted faults in the proof against the RTL
-------------------------------------------

The proof against the RTL was run again by hand on faulty copies of the
placed netlist, with the job of ``make equivalence LAYOUT=cal1k`` (budget
600 s) on 3 threads in a scratch folder, and with two of its settings
changed. Each row was run once.

=====================================================  ========================================================
Run                                                    Result
=====================================================  ========================================================
Good netlist, the job as it stands                     EQUIVALENT (exit 0) after 14 s
Input of ``u_output.not_empty_q`` inverted             difference found: NOT-EQUIVALENT (exit 1) after 289 s,
(``_66065_``, nand3 changed to and3)                   first at ``li_sof``, suspects ``_66065_`` and the register
``li_data[0]``'s read multiplexer (``_70562_``,        no answer: INCONCLUSIVE (exit 2) after 457 s, suspects
nand3 changed to nor3)                                 ``_70562_`` and ``li_data[0]``, no run that shows them
``_38976_`` changed to nor2, reset named               no answer: INCONCLUSIVE (exit 2) after 495 s
(``rst_n`` and ``s_axi_aresetn`` 0 for 4 cycles)
``_70562_`` changed to nor3, reset named               no answer: INCONCLUSIVE (exit 2) after 492 s
``_70562_`` changed to nor3, reset named, and          no answer: INCONCLUSIVE (exit 2) after 479 s
registers that it leaves unset chosen after it
Good netlist, ``registers: paired``                    no answer: INCONCLUSIVE (exit 2) after 37 s, unmatched
in place of ``mode: replace``                          registers (``_2510_[0]`` has no partner by name)
``_38976_`` changed to nor2, ``registers: paired``     no answer: INCONCLUSIVE (exit 2) after 64 s, unmatched
                                                       registers
=====================================================  ========================================================

The proof pairs no registers because its claim does not ask it to. In mode
``replace`` the registers are free: the checker looks for a relation
between the two designs' registers and shows a difference only by a run
from a state of the netlist that reaches a port. It pairs registers by name
or behaviour only to name suspects. It cannot pair them one to one either.
The reference that synthesis writes from the RTL names its registers by
number (``_2510_``), and the netlist has 297 registers without a partner,
256 of them the register-level clock gates of the derivative's synthesis,
so the paired claim ended undecided on the good netlist.

The nand2 ``_38976_`` selects bits 10 and 11 of the position of a short
view's drain steps (``u_input.phantom_pos_q`` or ``early_count_q``).
As nor2 it differs only while exactly one of the two bits is 1, a position
of 1,024 or more, which only a view of over 1,024 accepted beats, some
3,100 cycles after the reset, reaches. The diagnosis listed the 144 register
inputs that then differ (``u_slot.credits_q`` and ``u_input.phantom_q``
among them), but no run reached them, with or without the reset. The
inverted input of ``not_empty_q`` puts the output's valid flag against the
FIFO's own count within a cycle of any state, and was found. The golden may
power up with any FIFO contents, so the changed read multiplexer shows only
once a run has written known results into the FIFO, some 30 cycles after
counts enter, and no such run was found. The proof against the RTL
therefore finds a fault only where a short run from any state shows it at
a port, and an undecided proof of a faulty netlist stays a failure of the
target. None of the settings tried (the reset named, with or without
registers chosen after it, and registers paired) helps, so the job is
unchanged, and ``make equivalence`` was not rerun for the other layouts.
The placed-to-routed link and the ECO proofs pair every register and found
each single changed cell. Not tried: a reference whose registers keep their
RTL names, which a paired claim would need, and a budget above 600 s.

Not run and open
================

- ``make signoff`` was not run with the new steps. The release's step lists
  were checked with ``make -n signoff``, and the next release run is the
  first to run the proofs as release steps.
- The first link is weaker than the others. The proof against the RTL pairs
  no registers, holds ``scan_en`` and ``scan_mode`` at 0, takes library clock
  gates as enables and judges neither pulses on clocks and clears nor the
  ``clk`` to ``clk_axi`` crossings, and it leaves the scan outputs out, which
  the scan shift simulation covers. The
  placed-to-routed and ECO proofs pair every register with the scan inputs
  free and compare the scan outputs.
- A routed netlist proved directly against the RTL still gives no answer
  within its budget (117 points undecided on the base, as recorded in the
  tools' notes). That proof was not run again, and the chain goes round it.
- The insides of the SRAM macros are not proved, and that the DEF and GDS
  hold the proved netlists is left to the sign-off command's LVS.
- No proof of eq1 was undecided.
