# Langeland-PCP

Langeland-PCP is the spectral count preprocessor of a photon-counting CT
detector-module ASIC in IHP SG13G2. It takes the four threshold counts of each
pixel of a 64 x 32-pixel CdTe tile, corrects them for pile-up (paralyzable
dead-time model) and charge sharing (3 x 3 neighbourhood), normalizes them by
per-pixel gain, takes the negative logarithm against an air scan and sends
four 16-bit line integrals per pixel. One pixel is processed every three
cycles, 6,144 cycles a view. The block is one flat level, `pcp` (top module
`pcp_top`), with eight 512x64 calibration SRAMs, three 64x64 line-buffer
SRAMs, an AXI4-Lite slave at half the core clock, full scan and unit-level
clock gating. It comes in six revisions with one layout family: the base at
115 MHz, the 120 MHz revision, made by timing ECO on the base's routed
database, the 130 MHz speed grade, made by further timing ECO on the
120 MHz revision's layout, and the bad-pixel, spare-cell and STATUS.BAD
revisions described below. A compact derivative lays the same RTL out afresh
in a die 20 % smaller, from a synthesis of its own that adds register-level
clock gates, and is signed off directly at 120 MHz. A cal1k derivative holds
each calibration bank in one 1024x64 macro instead of two 512x64 macros, so
that the block has seven macros, and is laid out in a die 27 % smaller than
the base's, again signed off directly at 120 MHz. The bad-pixel revision
(eco120b, 120 MHz) adds a flag to the CAL word that makes a dead or noisy pixel's
results 0xFFFF without counting them as saturations, made by a functional
ECO on the 120 MHz revision's routed layout. The spare-cell revision
(eco120s) is that layout with 814 designed spare cells in 50 groups, so
that a later fix costs only metal masks, and the STATUS.BAD revision
(eco120m) is the first such fix: a sticky status bit that tells the host
that a flagged pixel reached the output, made in the metal and via layers
alone from 13 of those spares.

## Release 1.7

Release 1.7 is commit a82edcb. One `make signoff` ran from a clean clone of that
commit with an empty `build/`, laid beside the project's own checkout so that
the sign-off command's lock check judges it, and `make handoff` ran next in
the same clone (run rel9, `runs/signoff_release9.rst`). It ended RELEASE PASSED, every one of its 94 steps passed, on 2026-12-22 (180 minutes for `make signoff`, beside CI and power runs, and 710 s for `make handoff`), and both new layouts equal the project's own runs s1 and m1 byte for byte. Commits after a82edcb change only documents, run records, the STATUS.BAD mutants' proof entries and one check target that no release step runs. Every
figure below comes from that run or the runs its row names. Release 1.6 is
recorded in `runs/signoff_release8.rst`.

- The spare-cell revision is **signed off**: SIGNOFF PASS `pcp-eco120s`
  with `--release`. Its plan is specification section 14, derived from the
  project's four ECO records and reviewed before the first script (rows M1
  to M9 of `doc/design_review.rst`, three serious, all fixed). `make eco
  ECO_REVISION=eco120s` places 28 full groups (k-means of the cells, 22
  cells each: inverters, nand, nor, and-or-invert, mux, xor, a buffer, a
  delay cell, two scan flip-flops with reset, a clock inverter and a clock
  buffer, and their tie cells) and 22 fringe groups of 9 cells that bring
  every cell within 250 um of a group. It adds 814 cells (1.431 % of
  eco120b's 56,884, at most 2 %) in free sites, moves or resizes none and
  routes only their 234 tie nets (`runs/eco120s_round1.rst`). Every spare
  output drives nothing and every input is on a spare tie net (`make
  eco-spare-check`), and the layout without its spares is proved equal to
  eco120b's (`make eco-spare-proof`); both are seen to fail on faulty
  copies.
- The STATUS.BAD revision is **signed off**: SIGNOFF PASS `pcp-eco120m`
  with `--release`. `STATUS` bit 12 (`BAD`, "Langeland-PCP interface",
  section 7.3) is sticky, write 1 to clear, set where `LSAT` takes a flagged
  pixel's results, and not an interrupt source; a set wins over a clear in
  the same cycle, as for bits 11:8. Its RTL (`rtl/eco120m/`) adds three
  registers, and the plan of the change (specification section 15, review
  rows M10 to M14, one serious, fixed) names the 13 spares, the cut and
  joined nets, the clock leaves and the scan links. `make eco
  ECO_REVISION=eco120m` is a metal-only round: sign-off's frozen check
  keeps eco120s's base layers with 0 cells added, removed, resized or
  moved, the DEF check finds every component identical, and the GDS differs
  only on Metal1 to Metal5 and Via1 to Via4 (`runs/eco120m_round1.rst`).
  Sign-off's equiv and rtl checks fail on a copy that sets `BAD` from
  `LSAT`'s event, and the layout with `BAD` tied to 0 is proved equal to
  eco120s and fails with one gate changed.
- The six released layouts are **signed off** and unchanged: SIGNOFF PASS
  with `--release` for each, and their DEFs keep their SHA-256
  (`6d9b6106...`, `02e9b6d3...`, `bcb7d72e...`, `28388416...`,
  `19749529...`, `baba81ef...`), checked in rel9.
- The carried items of release 1.6's review are closed: the bad-pixel
  revision's extra-rules cell has its figure, the bench row counts runs
  and items alike, the command table gives rel9's time, and eco120b's full
  load is given on round 1's unflagged workload too (44.13 mW against
  44.06 mW).

![Spare-cell groups over the die, with the spares that STATUS.BAD uses in red](runs/eco120m_spares_used.png)

The first picture shows eco120s's spare groups over the die (`make
spare-map ECO_REVISION=eco120m`): green squares are full groups and orange
ones fringe groups, each as large as its cells spread, and the red marks
are the 13 spares that the STATUS.BAD round joined, by the register bank's
sticky bits, by the read multiplexer of bit 12 and by lane 0's output
registers. `runs/eco120s_spares.png` shows the groups alone.

![Cells added by the bad-pixel revision's ECO round over the die](runs/eco120b_round1_cells.png)

The next picture shows the 21 cells that the bad-pixel revision's ECO round
added to the 120 MHz revision's layout (run e3, `make eco-cell-map
ECO_REVISION=eco120b`), at the gains register, the lanes and bit 16's
select gates above and below the line-buffer stack; the layout is otherwise
the 120 MHz revision's.

![Routed layout of the cal1k derivative, 2,082 x 1,410 um](runs/cal1k_routed.png)

The next picture is the cal1k derivative's routed layout (run cal1k-13, `make
route-image LAYOUT=cal1k` at 3.5 um a pixel), with a 1024x64 calibration
macro in each corner and the line-buffer stack 80 um from the east core
edge; `runs/cal1k_congestion.png` shows its placement by unit at global
route, where no edge overflows, and `runs/cal1k_c2_congestion.png` the 519
tracks of its second trial with the stack against the east edge.

![Routed layout of the compact derivative, 2,187 x 1,478 um](runs/compact_routed.png)

The one after is the compact derivative's routed layout (run pw10,
`make route-image LAYOUT=compact` at 4 um a pixel), with the line-buffer
stack under the east banks; `runs/compact_power_congestion.png` shows its
global-route overflow over the units, `runs/compact_pw1_congestion.png` the
308 tracks of its first layout with its own netlist, and
`runs/compact_congestion.png` and `runs/compact_c1_congestion.png` those of
release 1.3's layout and of the first plan.

![Routed layout of pcp, 2,440 x 1,648 um](runs/pcp_routed.png)

The last picture is the base's routed layout (run r18, commit 8d90a7b,
`make route-image` at 4 um a pixel), which the 120 MHz revision keeps but
for its 77 port buffers, and the 130 MHz grade but for those and its 98
resized cells. The release runs rebuild the same base layout: rel2's and
rel3's DEF equal r18's byte for byte and their GDS record for record but for
the dates (`scripts/gds_digest.py`), rel4's equal a rebuild of release 1.1's
commit in the same way, and rel5's to rel7's DEFs equal rel4's byte for byte.
`runs/eco_round1_port_wires.png` shows the port wires that the 120 MHz
round 1 buffered, and `runs/eco130_round1_cells.png` the cells that the
grade's round 1 sized (`make eco-cell-map`).

## The cal1k derivative against the compact derivative and the 120 MHz revision

All three run at 120 MHz with the same function and workload, and the table
sets their figures side by side, each from the run that it names. The cal1k
derivative saves 9.2 % of die area and 14.2 % of wire against the compact
derivative, and its global routing ends with no overflow. It loses 0.05 ns
of setup slack, 5 ps of hold at the fast corner and 0.64 ns on the read
capture, which its 1024x64 macros make its critical path. Its standard cells
draw 0.1 % less at full load and 1.2 % more idle, and its macros 15 % more
in the power check, from one macro holding the enable for all three reads
of a bank; by the read energy of the kit's Liberty its calibration reads
cost 2.75 mW (33 %) more.

| Figure | 120 MHz revision | Compact derivative | Cal1k derivative | Cal1k against compact |
|---|---|---|---|---|
| Die area | 4,021,843 um2 (rel6) | 3,232,874 um2 (rel6) | 2,935,833 um2 (cal1k-full4) | -9.2 % |
| Placed utilization (cells and macros over the core) | 55.97 % (rel6) | 69.22 % (rel6) | 69.98 % (cal1k-full4) | +0.8 points |
| Synthesized cells, placed cells, standard-cell area | 48,215, 56,863, 800,726 um2 (rel6) | 43,635, 52,901, 776,922 um2 (rel6) | 43,391, 50,819, 742,783 um2 (cal1k-full4) | -0.6 %, -3.9 %, -4.4 % |
| Macros, macro area | 11: 8 x 512x64, 3 x 64x64; 1,352,287 um2 | same | 7: 4 x 1024x64, 3 x 64x64; 1,207,252 um2 | -4 macros, -10.7 % |
| Wire length | 3,709,023 um (rel6) | 3,416,529 um (rel6) | 2,930,785 um (cal1k-full4) | -14.2 % |
| Global-route overflow (flow's own rule) | 3 tracks, the base's routing (r18) | 2 tracks (pw10) | none (cal1k-13) | -2 tracks |
| WNS and TNS, slow corner | +0.352 ns, 0 (rel6) | +0.610 ns, 0 (rel6) | +0.559 ns, 0 (cal1k-full4) | -51 ps |
| Hold, slow, typical and fast | +0.221, +0.124, +0.054 ns (rel6) | +0.159, +0.091, +0.044 ns (rel6) | +0.103, +0.077, +0.039 ns (cal1k-full4) | -56, -14, -5 ps |
| Read capture, slow corner (`make read-capture-timing`) | +1.179 ns (rel6's parasitics) | +1.277 ns (rel6's parasitics) | +0.634 ns (cal1k-full4's parasitics) | -643 ps |
| Clock insertion delay, slow corner | 2.014 ns (rel6) | 1.825 ns (rel6) | 1.876 ns (cal1k-full4) | +51 ps |
| Standard-cell power, full load, typical | 44.06 mW (rel6, `make eco-idle-power`) | 35.25 mW (rel6, `make idle-power`) | 35.21 mW (cal1k-full4, `make idle-power`) | -0.04 mW (-0.1 %) |
| Standard-cell power, idle | 5.40 mW, 12.26 % (rel6) | 2.11 mW, 5.97 % (rel6) | 2.13 mW, 6.05 % (cal1k-full4) | +0.03 mW |
| Macros' power, full load and idle (the power check) | 2.53 and 0.003 mW (rel6) | 2.53 and 0.003 mW (rel6) | 2.91 and 0.003 mW (cal1k-full4) | +0.39 mW (+15 %) |
| Static IR drop | 1.05 mV, 0.087 % (rel6) | 1.12 mV, 0.094 % (rel6) | 1.40 mV, 0.116 % (cal1k-full4) | +0.27 mV |

## Targets and results

| Target | Limit | Base, 115 MHz | 120 MHz revision (round 1) | 130 MHz grade (round 1) | Bad-pixel revision eco120b, 120 MHz (round 1) | Spare-cell revision eco120s, 120 MHz (round 1) | STATUS.BAD revision eco120m, 120 MHz (metal-only round 1) | Compact derivative, 120 MHz | Cal1k derivative, 120 MHz | Status |
|---|---|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | PASS: 30 passed, lock and record included | PASS: 31 passed, lock and record included | PASS: 31 passed, lock and record included | PASS: 31 passed, lock and record included | PASS: 31 passed, lock and record included | PASS: 31 passed, lock and record included | PASS: 31 passed, lock and record included | PASS: 31 passed, lock and record included | all eight signed off |
| Throughput | at most 6,144 cycles a view | 6,144 | 6,144 (bench at 8.333 ns) | 6,144 (bench at 7.692 ns) | 6,144 (bench at 8.333 ns, flagged cases) | 6,144 (bench at 8.333 ns, flagged cases) | 6,144 (bench at 8.333 ns, flagged cases) | 6,144 (bench at 8.333 ns) | 6,144 (bench at 8.333 ns) | met |
| Setup, slow corner, 5 % OCV | slack >= 0 | +0.703 ns | +0.352 ns (TNS 0) | +0.014 ns (TNS 0; round 0 -0.289 ns) | +0.376 ns (TNS 0) | +0.376 ns (TNS 0) | +0.377 ns (TNS 0) | +0.610 ns (TNS 0) | +0.559 ns (TNS 0); read capture +0.634 ns | met |
| Hold, slow, typical and fast | slack >= 0 | +0.221, +0.124, +0.054 ns | +0.221, +0.124, +0.054 ns | +0.221, +0.124, +0.054 ns | +0.221, +0.124, +0.054 ns | +0.223, +0.126, +0.054 ns | +0.223, +0.126, +0.054 ns | +0.159, +0.091, +0.044 ns | +0.103, +0.077, +0.039 ns | met |
| Port budgets (counts, line integrals, AXI4-Lite) | 39.6, 45.0 and 49.8 % of the interface period | all met, least slack +1.521 ns (`cnt_sof`) | all met, least slack +1.207 ns (`cnt_sof`) | all met, least slack +0.820 ns (`cnt_sof`) | all met, as round 1 (least output setup +1.255 ns, `li_data[36]`) | all met, as eco120b (least output setup +1.254 ns, `li_data[36]`) | all met, as eco120b (least output setup +1.255 ns, `li_data[36]`) | all met, least slack +0.906 ns (`li_data[11]`) | all met, least slack +1.089 ns (`li_data[58]`) | met |
| Clock insertion delay | at most 3.0 ns at every sink | 2.014 ns slow, 1.284 typical, 0.880 fast (SRAM pins 1.501 ns) | same tree, same figures | 2.015 ns slow, 1.284 typical, 0.880 fast (same tree) | 2.014 ns slow, 1.284 typical, 0.880 fast; new sinks 1.886 to 1.964 ns slow | 2.015 ns slow, 1.284 typical, 0.880 fast (78 unused spare flops left out) | 2.015 ns slow, 1.284 typical, 0.880 fast (75 unused spare flops left out) | 1.825 ns slow, 1.148 typical, 0.787 fast (SRAM pins 1.372 ns) | 1.876 ns slow, 1.205 typical, 0.820 fast (SRAM pins 1.285 ns) | met |
| Idle standard-cell power | at most 15 % of full load | 12.28 % (5.18 of 42.18 mW, typical) | 12.26 % (5.40 of 44.06 mW) | 12.26 % (5.85 of 47.75 mW) | 12.26 % (5.41 of 44.12 mW, flagged workload) | 12.26 % (5.41 of 44.14 mW, flagged workload) | 12.28 % (5.42 of 44.16 mW, flagged workload) | 5.97 % (2.11 of 35.25 mW) | 6.05 % (2.13 of 35.21 mW) | met |
| Standard-cell power, full load | the compact derivative at most 40.4 mW at 120 MHz (10 % below release 1.3); the cal1k derivative not above the compact derivative's 35.25 mW | 42.18 mW | 44.06 mW | 47.75 mW | 44.12 mW on the flagged workload; 44.13 mW on round 1's unflagged workload, against round 1's 44.06 mW (`make eco-idle-power` with the workload case) | 44.14 mW on the flagged workload, 44.15 mW on the unflagged one | 44.16 mW on the flagged workload, 44.17 mW on the unflagged one | 35.25 mW (44.92 mW in release 1.3) | 35.21 mW, not above the compact derivative's 35.25 mW; macros 2.91 mW against 2.53 mW in the power check (cause in `runs/cal1k_layout.rst`) | met |
| Static IR drop | at most 3 % per rail | 0.08 % (1.00 mV) | 0.09 % (1.05 mV) | 0.09 % (1.14 mV) | 0.09 % (1.07 mV) | 0.09 % (1.07 mV) | 0.09 % (1.07 mV) | 0.09 % (1.12 mV) | 0.12 % (1.40 mV) | met |
| ECO cells changed | timing ECOs at most 5 % of the base's 56,786 placed; eco120b at most 1 % of round 1's 56,863 | -- | 0.136 %: 77 added | 0.372 %: 77 added, 98 resized, 36 moved | against round 1: 0.037 % of 56,863 (at most 1 %): 21 added, 0 resized, 0 moved | against eco120b: 1.431 % of 56,884 (at most 2 %): 814 spares added, 0 resized, 0 moved | against eco120s: 0 added, removed, resized or moved (no cell may change); 13 spares used, 44 nets routed | -- (laid out afresh) | -- (laid out afresh) | met |
| Outline | die at most 4,022,000 um2; the compact derivative's at most 3,235,000 um2, the cal1k derivative's at most 2,960,000 um2 | 4,021,843 um2 (2,440.32 x 1,648.08 um) | same | same | same | same | same | 3,232,874 um2 (2,187.36 x 1,477.98 um), at most 3,235,000 um2 | 2,935,833 um2 (2,082.24 x 1,409.94 um), at most 2,960,000 um2 | met |
| Cells | about 32,000 planned; ceiling 64,000 | 48,215 synthesized, 56,786 placed | 48,215 synthesized, 56,863 placed | 48,215 synthesized, 56,863 placed | 48,335 synthesized (its RTL), 56,884 placed | 48,335 synthesized (eco120b's netlist), 57,698 placed | 48,154 synthesized (its RTL), 57,698 placed | 43,635 synthesized (its own netlist, rel6's sign-off count without the 11 macros, which the synthesis log's 43,646 includes), 52,901 placed | 43,391 synthesized (sign-off's count; 43,398 with the 7 macros), 50,819 placed | within the ceiling |
| Bench on RTL and netlists | every run passes (the design file's 11 runs; sign-off's bench check counts them with the instance, both clocks and the reset as 15 items) | 11 of 11 runs (15 of 15 items); gatesim 22 of 22 | 11 of 11 runs (15 of 15 items) at 8.333 ns; gatesim 22 of 22 | 11 of 11 runs (15 of 15 items) at 7.692 ns; gatesim 22 of 22 | 11 of 11 runs (15 of 15 items) at 8.333 ns on its case sets; gatesim 22 of 22; directed flag test passes | 11 of 11 runs (15 of 15 items) at 8.333 ns on eco120b's case sets; gatesim 22 of 22; directed flag test passes | 11 of 11 runs (15 of 15 items) at 8.333 ns on eco120b's case sets; gatesim 22 of 22; directed tests of the flag and of STATUS.BAD pass | 11 of 11 runs (15 of 15 items) at 8.333 ns; gatesim 22 of 22 | 11 of 11 runs (15 of 15 items) at 8.333 ns; gatesim 22 of 22 | met |
| Coverage | 90 % of lines and branches | 100 % and 100 % | 100 % and 100 % | 100 % and 100 % | 100 % and 100 % | 100 % and 100 % | 100 % and 100 % | 100 % and 100 % | 100 % and 100 % | met |
| Mutants | 85 %; 70 % in control | 100 % (30 of 30); 95 % (19 of 20) | same | same | 100 % (30 of 30); 95 % (19 of 20); own set over the new lines 83.9 % (26 of 31), control 84 % (21 of 25): not met | 100 % (30 of 30); 95 % (19 of 20) | 100 % (30 of 30); 95 % (19 of 20); own set over the new lines 96.0 % (24 of 25, one proved equivalent and left out), control 95 % (19 of 20) | same | 100 % (30 of 30); 90 % (18 of 20): survivor 102 killed by `make store-test`, 110 as in the others | sign-off's draw met in all eight; eco120m's own set met; eco120b's own set over its new lines not met (open) |
| Equivalence | proved | equiv and rtl pass; placed netlist proved against the RTL and routed against placed (`make equivalence`, `make equivalence-routed`) | equiv and rtl pass; every round proved against the layout it was made from (`make eco-equivalence-step`) | equiv and rtl pass; every round proved against the layout it was made from, from the 120 MHz revision's round 1 | equiv and rtl pass against its RTL; round with the flag registers cut out proved equal to round 1 (`make eco-flag-proof`) | equiv and rtl pass against eco120b's netlist and RTL; the round with its spares removed proved equal to eco120b (`make eco-spare-proof`) | equiv and rtl pass against its RTL; the round with STATUS.BAD tied to 0 proved equal to eco120s (`make eco-bad-proof`) | equiv and rtl pass; placed netlist proved against the RTL and routed against placed | equiv and rtl pass; placed netlist proved against the RTL with its own store and routed against placed | met |
| Scan shift, routed netlist | every chain shifts | 8 chains, 5,064 flops, no mismatch | same | same | 8 chains, 5,073 flops (713 and 714 in chains 5 and 6), no mismatch | 8 chains, 5,073 flops, no mismatch (78 unused spares in no chain) | 8 chains, 5,076 flops (710, 711 and 715 in chains 3, 4 and 6), no mismatch | 8 chains, 5,064 flops, no mismatch | 8 chains, 4,819 flops, no mismatch | met |
| Four-state reset check, routed netlist | no unknown control output | none in 400 cycles | none in 400 cycles | none in 400 cycles | none in 400 cycles | none in 400 cycles | none in 400 cycles | none in 400 cycles | none in 400 cycles | met |
| Routing, antennas, DRC, LVS | no violation | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | met |
| The kit's extra DRC rules | no marker | 0 markers of 862 rules (r18's GDS; `runs/drc_extra_r18.rst`) | 0 markers of 862 rules (round 1's GDS; `runs/drc_extra_eco1.rst`) | 0 markers of 862 rules (round 1's GDS; `runs/drc_extra_eco130.rst`) | 0 markers of 862 rules (e3's GDS, the released layout; `runs/drc_extra_eco120b.rst`) | 0 markers of 862 rules (s1's GDS; `runs/drc_extra_eco120s.rst`) | 0 markers of 862 rules (m1's GDS; `runs/drc_extra_eco120m.rst`) | 0 markers of 862 rules (pw10's GDS, equal to rel6's; `runs/drc_extra_compact2.rst`) | 0 markers of 862 rules (cal1k-13's GDS; `runs/drc_extra_cal1k.rst`) | met |
| Hand-off views against the block | within 10 ps, or explained | 38 of 40 within 10 ps; every port: `cnt_sof` setup +21.2 ps, hold -18.7 ps at the slow corner | 40 of 40; every port within 5.5 ps | 40 of 40; every port within 5.6 ps | 40 of 40 within 10 ps (largest 5.2 ps, `li_data[36]`) | 40 of 40 within 10 ps (largest 5.0 ps, `li_data` late clock-to-output) | 40 of 40 within 10 ps (largest 5.0 ps, `li_data` late clock-to-output) | 40 of 40 within 10 ps (largest 5.2 ps, `li_data` late clock-to-output) | 40 of 40 within 10 ps (largest 3.7 ps, `li_data[57]` late clock-to-output) | ECO revisions and both derivatives met; base's `cnt_sof` explained, not closed |
| Port wires (the 120 MHz round 1 rule) | none over 210 um | -- | none; longest 204.9 um | none; longest 204.9 um | none; longest 204.9 um | none; longest 204.9 um | none; longest 204.9 um | none; longest 99.0 um with 93 port buffers (pw10, whose DEF rel6 rebuilt byte for byte; the equivalence record's 87 are release 1.3's layout, rel5) | none; longest 99.1 um with 76 port buffers (cal1k-13) | met |
| Global-route overflow (flow's own rule) | none before detailed routing | 3 tracks on Metal1 (run r18, same layout) | same base routing; round 1 routes its 154 nets incrementally | same; round 1 routes its 267 nets incrementally | round 1's routing; the round's 60 nets route incrementally with no overflow | eco120b's routing; the 234 tie nets route incrementally with no overflow | eco120s's routing; the 44 nets route incrementally with no overflow | 2 tracks on two edges at the stack's west face and bank 3's channel mouth (run pw10) | none (cal1k-13) | not met |

## What is closed and what is open

Closed:

- Specification (`doc/`), bit-accurate reference model with generated cases,
  full-size RTL with `LANES` = 2, and a self-checking testbench of eleven runs
  that covers every review finding (R1 to R9, S1 to S4 in
  `doc/design_review.rst`).
- RTL freeze at commit 7954766: 48,222 cells in the flow's synthesis (60,164
  with `LANES` = 3), 0.644 mm2 of standard cells and 1.352 mm2 of macros, core
  2,400.00 x 1,602.72 um and die 2,440.32 x 1,648.08 um (52 % at 1.5:1). One
  later RTL change (9f720d6) gates the register bank's coefficients and
  counters, with its reason from the idle-power check.
- All eight layouts' sign-off (run rel9, above), with the lock check judged
  in the release clone.
- The spare-cell plan (specification section 14) and the spare-cell
  revision eco120s: the plan derived from the four ECO records, reviewed
  before the first script (M1 to M9), the scripted stage
  (`eco/eco120s/round1.tcl`, `scripts/spare_groups.py`), the spare check,
  the proof without spares, the DEF and GDS comparisons, the picture and
  tables of the groups (`make spare-map`), the own checks' rule for unused
  spare flip-flops with faulty copies for the scan shift and the insertion
  delay, and the kit's extra DRC rules with no marker
  (`runs/eco120s_round1.rst`, `runs/drc_extra_eco120s.rst`).
- The STATUS.BAD revision eco120m: the interface (section 7.3), its RTL
  and synthesis, a directed test written from the interface (`make
  bad-status-test`, failing on eco120b's RTL), 26 mutants of its new lines,
  the plan of the change reviewed before its round (M10 to M14), the
  metal-only round with its antenna check, the proofs and their faults, the
  metal-only GDS comparison and its fault, the worst paths through the used
  spares and the kit's extra DRC rules with no marker
  (`runs/eco120m_round1.rst`, `runs/drc_extra_eco120m.rst`).
- The bad-pixel revision (specification, section 13): the interface's flag
  (sections 4.2 and 5.4, and how software can and cannot tell the revision),
  its RTL in `rtl/eco120b/` selected by its design file, its synthesized
  netlist through the base's synthesis (`make eco-synth
  ECO_REVISION=eco120b`), the reference model's flag option and five case
  sets of its own (`tests/cases/flagged_*`, the released sets regenerated
  byte for byte), the locked bench on them (15 of 15 items on its RTL, 6 of
  15 on the base's), a directed test of the flag (`make bad-flag-test`,
  seen to fail on the base RTL) and 31 mutants of its new lines
  (`scripts/flag_mutants.py`). Its plan was reviewed before the first ECO
  script (F1 to F10 in `doc/design_review.rst`), and both serious rows were
  fixed: every net that the ECO joins is held to 8 loads, and lane 1's full
  gated-clock leaves got one new leaf inverter. The ECO is one scripted
  round of the post-route stage that finds its cells and nets by query
  (`eco/eco120b/round1.tcl`), writes its change list, records its global
  route's congestion and is checked by a DEF comparison by change list
  (`scripts/check_eco_def.py`), a layer-by-layer GDS comparison
  (`scripts/gds_layers.py`), sign-off's equiv and rtl checks (seen to fail
  with the flag taken from bit 11, `make eco-equiv-fault`) and the proof of
  the round with its flag registers cut out against round 1 (`make
  eco-flag-proof`, seen to fail with one gate changed), each in
  `runs/eco120b_round1.rst`, with the spare cells that a metal-only change
  would have needed.
- The cal1k derivative's host rule (review row C8): `make host-rule-test`
  brings accepted host accesses to the first cycle that the busy flag
  allows after a short and a full view, and `make host-rule-proof` finds no
  pipeline read in the cycle of a host request or the three after it to a
  depth of 120 cycles; both fail with the busy flag cut. Its RTL proof
  found a planted fault (an inverted input of `u_output.not_empty_q`,
  `runs/equivalence_chain.rst`).
- The cal1k derivative (specification, section 12): the specification's
  limits copied unchanged (`signoff/pcp_cal1k.limits.toml`), its
  configuration (`signoff/pcp_cal1k.toml`, run name `pcp-cal1k`, whose
  frozen check holds the ports and their order to the base's DEF), its store
  (`rtl/cal1k/pcp_cal.sv` with the base store's ports, and
  `rtl/cal1k/pcp_sram_1024x64.sv`), selected by its design file
  (`rtl/cal1k/design.json`), so that the base's sources, netlist and the
  four released DEFs are unchanged. The store reads a bank's macro in three
  fixed phases of the slot (dead time, gains, air) with the base's
  latencies, and three assertions check it in every bench run. Its plan was
  reviewed before the RTL landed (C1 to C12 in `doc/design_review.rst`),
  and the three serious findings were fixed: the read-data nets are kept
  from repair and checked on the routed netlist (`make read-capture`), the
  read capture is planned on the tree's skew and guarded after the tree
  (`flow/read_capture_skew.tcl`), and the frozen check reads the base's DEF.
  Its layout (`LAYOUT=cal1k`, `flow/cal1k.mk`, `flow/macros_cal1k.tcl`)
  went from 24 and 519 tracks of global-route overflow to none in 13 runs
  (`runs/cal1k_layout.rst`). A unit testbench of the store
  (`tests/cal1k_store_tb.sv`, `make store-test`) kills the locked bench's
  surviving mutant 102, and the floorplan check knows the arrangement.
- The compact derivative's power recovery (specification, section 11,
  reviewed before its first layout as rows P1 to P12 of
  `doc/design_review.rst`; `runs/compact_power.rst`). The breakdown of
  release 1.3's power runs by group, unit, drive and net class
  (`scripts/power_breakdown.py`) traced its 2.0 % over the 120 MHz revision
  to its clock tree, 0.707 of 0.865 mW, made of buffers only with more
  drive-8 and drive-16 cells. It also showed that the base's synthesis
  gated one enable of four bits, because the reset ports' path exceptions
  reach every register with a clear, and an enable under an exception
  keeps its multiplexer. The derivative now has a synthesis of its own at
  8.333 ns with the reset ports timed as inputs
  (`constraints/pcp_synth_compact.sdc`), which gates 2,202 bits behind 297
  gates; the banks' registers keep one gate level. A 30 % cell cap in the
  passage below the line-buffer stack took the first layout's global route
  from 308 tracks over to 2, and `flow/cts_post.tcl` splits more than eight
  loads on the `s_axi_aclk` root. Full load fell from 44.92 to 35.25 mW
  (-21.5 %) and idle from 5.19 to 2.11 mW; the base's synthesized netlist
  is unchanged byte for byte.
- Equivalence from the RTL to every routed netlist by proofs alone
  (`runs/equivalence_chain.rst`, run eq1): the placed netlist against the
  RTL (`make equivalence`), the routed netlist against the placed one
  register by register (`make equivalence-routed`, about 2 s), and each ECO
  round against the layout it was made from, from the base's routed
  netlist on (`make eco-equivalence-step`). `make signoff` runs them for
  every layout, and each proof was seen to fail on a copy with one gate
  changed and on a cut budget (`make equivalence-routed-fault`).
- The compact derivative: the specification's limits copied unchanged
  (`signoff/pcp_compact.limits.toml`), its configuration
  (`signoff/pcp_compact.toml`, run name `pcp-compact`, whose frozen check
  holds the ports and their order to the base's DEF), the flow's
  `LAYOUT=compact` (`flow/compact.mk`, with the base's settings as the
  defaults and the base's DEF unchanged), its own synthesis of the RTL and
  the 120 MHz revision's constraints, patched into a copy. Its plan (specification,
  section 10) was reviewed before the first layout and again after the stack
  moved (D1 to D22 in `doc/design_review.rst`); its floorplan runs c1 to c15
  are in `runs/compact_floorplan.rst`, with the congestion maps before and
  after. The ports keep the base's edges and order (`flow/pins_ordered.tcl`),
  and each port whose net spans over 100 um gets a buffer at its pin after
  the tree (`flow/port_buffers.tcl`), so no port wire is over 210 um.
- Hand-off views of all five layouts (`make handoff`): each corner's SPEF is the
  one that the revision's sign-off run extracted from its final layout, taken
  only if that run read the revision's DEF as it is now, and each Liberty view
  is written from it, with each gate input timed alone
  (`tools/view_timer.tcl`). `make handoff-agreement` compares the views with
  the block port by port, and the integration notes (`doc/integration.rst`)
  say how a chip applies the derates to the views.
- The cause of the 120 MHz views' high slow-corner hold times on `cnt_valid`
  and `cnt_data[16]` (19.4 and 10.2 ps in release 1.1): the router's timer,
  which writes the views, lets gate inputs that carry one signal switch
  together, and sign-off's timer does not. Written without that credit, the
  buffered inputs read 2.1 to 2.8 ps high (`runs/eco_rounds.rst`).
- Scan shift and the four-state reset check run on each layout's routed
  netlist in `make signoff`.
- The kit's extra DRC rules (its maximal deck, 862 rules) on the layout of
  each revision, which a whole sign-off run leaves out above 10,000 cells:
  no marker on the base, the 120 MHz round 1 or the grade's round 1
  (`signoff/pcp_drc.toml`; `runs/drc_extra_r18.rst`,
  `runs/drc_extra_eco1.rst`, `runs/drc_extra_eco130.rst`), and
  no marker on the compact derivative's
  (`runs/drc_extra_compact.rst` for release 1.3's layout, `runs/drc_extra_compact2.rst` for release 1.4's),
  and no marker on the cal1k derivative's (`runs/drc_extra_cal1k.rst`).
- Global-route overflow traced to its cause and cut from 648 to 3 tracks
  (run r18): the window's logic was split round the line-buffer stack and
  passed its own nets between the stack and bank 0's AIR macro. The stack
  now sits 65 um below the band's middle and the placement density is 0.72.
  `make congestion-map` draws the overflow over the units.
- Router timing correlated with sign-off (run r17): routed databases are timed
  on sign-off's SPEF, one corner a session, and the 20 worst setup and hold
  endpoints agree within 5.0 ps and 0.1 ps (`make correlate`).
- Post-route repair as a scripted stage (`make post-route`), with incremental
  routing of the touched nets, a saved database, DEF, netlist and GDS, and an
  equivalence proof against the database it read (`make equivalence-step`).
  It is not applied to the base, whose sign-off shows no miss; the rounds of
  the 120 MHz revision and of the 130 MHz grade run in it.
- The 120 MHz revision's configuration (`signoff/pcp_eco.toml`), its rounds
  (`eco/eco.mk`), its constraint patch (`eco/pcp_func_120mhz.patch`) and its
  own checks. Round 1 (`eco/round1.tcl`) buffers every signal port whose wire
  is longer than 210 um, found by query; the rule is derived by `make
  eco-port-rule` (`scripts/port_wires.py`). Rounds 0 and 1 are recorded in
  `runs/eco_rounds.rst`, with a picture of the port wires before and after.
- The 130 MHz grade's configuration (`signoff/pcp_eco130.toml`), its
  constraint patch (`eco/pcp_func_130mhz.patch`, whose setup uncertainties
  stop at the specification's floors) and its round 1
  (`eco/eco130/round1.tcl`), made by the same ECO machinery with
  `ECO_REVISION=eco130`. `make eco-paths` (`eco/report_paths.tcl`) sorts a
  round's failing endpoints into groups and reads each group's worst path
  stage by stage; rounds 0 and 1 of the grade are in `runs/eco_rounds.rst`
  with their worst paths before and after.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan targets (`scripts/check_floorplan.py`), placement stop rules
  (`scripts/check_place.tcl`), scan shift through every chain
  (`scripts/scan_shift.py`, 5,064 flops), four-state reset check
  (`make xcheck`), clock insertion delay (`scripts/insertion_delay.tcl`), idle
  over full-load power (`scripts/idle_power.py`), router timing against
  sign-off (`scripts/timing_correlation.py`), the port wires of an ECO round
  against its rule (`make eco-port-wires`), a layout's port wires against the
  same rule (`make port-wires`), the pin order against a reference layout
  (`scripts/check_floorplan.py --pin-order-from`), the hand-off's sign-off input check
  (`scripts/check_signoff_input.py`), the agreement table
  (`scripts/handoff_agreement.py`), the GDS comparison
  (`scripts/gds_digest.py`), the cal1k derivative's read-data wiring
  (`scripts/check_read_capture.py`) and its store's unit testbench
  (`tests/cal1k_store_tb.sv`).

Open:

- The bad-pixel revision's own mutants of its new lines: 26 of 31 killed
  (83.9 %, under the 85 % bar; 21 of 25 in control). The five survivors (the
  flag register loading every cycle, or from the dead-time read or the
  previous bank register, and the flag one lane stage early in two places)
  change no output under the design's fixed slot phases, by reasoning and a
  lockstep simulation over every bench run, but that is not a proof. Three
  attempts at a proof gave no answer: a miter of the whole design with sby
  (600 s each), eqcheck from reset with free registers (exit 2), and the
  same miter with the shared arithmetic cut out by a structural check,
  where killed mutants do give counterexamples (600 s each,
  `tests/mutants/README.rst`). A fourth run of that cut miter with 7,200 s a proof
  (session of 2026-12-22) also ended undecided for all five, at frames 38 to 65. Sign-off's own draw kills 30 of 30 and 19
  of 20, though none of its mutants fell in the new lines.
- The bad-pixel revision's `clk` chains spread over 5 flops (709 to 714),
  because only chains 5 and 6 pass within 60 um of the new registers.
- The STATUS.BAD revision's mutants of its new lines: 24 of 25 killed
  (96.0 %, control 19 of 20), over the bars. The event taken from lane 1 is
  proved equivalent (611 s) and left out. One survivor stays, `out_bad` taken
  one lane stage early: the gains register holds a pixel's flag through both
  lane groups and the idle cycle after, so the earlier stage holds the same
  flag whenever `out_valid` is set, by reasoning and a per-cycle monitor over
  every bench run, but its proof ended undecided after 1,800 s.
- The STATUS.BAD revision's chains spread over 6 flops (709 to 715),
  because the new flip-flops enter the shortest chain within 60 um of a
  flop on the same clock.
- The spare kinds that only full groups hold (a22oi, mux2, xor2, the delay
  cell and the clock cells) lie up to 516 um from the port buffers at the
  die's east and west edges, and a spare flip-flop of a fringe group has no
  clock cell and needs a leaf with a free sink (specification, section 14).
- The faulty copies of the insertion-delay check and the kit's extra DRC
  rules on eco120s and eco120m ran in the project's checkout, not in rel9.
- The host-rule proof of the cal1k derivative is bounded at 120 cycles,
  short of a host access after a view (over 200 cycles); the directed test
  covers that edge, and unbounded proofs did not converge. Its RTL proof
  finds a fault only where a short run from any state shows it at a port:
  on other faulty netlists it gives no answer within its budget (exit 2),
  since the job pairs no registers. Sign-off's rtl check rests 400 of its
  16,549 compare points on random cycles in the derivative.
- The power check's figure for a macro follows its clock rate and the
  probabilities of its enables, and stays well under the macros' read
  energy: the cal1k derivative's calibration reads cost 11.02 mW at full
  load by the kit's read energy (8.27 mW in the compact derivative), where
  the check gives its four calibration macros 0.82 mW (0.44 mW). The
  comparison of macro power uses the check's figures, as the specification
  asks, with both figures in `runs/cal1k_layout.rst`.
- The cal1k derivative's full-load standard-cell power is 0.036 mW under
  the compact derivative's, a margin within the spread that a different
  placement could give.
- The compact derivative's global routing ends 2 tracks over the derated
  capacity, one track each on two gcell edges, at the line-buffer stack's
  west face beside line 1 and at the west mouth of bank 3's channel, against
  the flow's rule of none before detailed routing. Each edge has a free
  track, the router stops once every overflowing edge has one, and detailed
  routing closes with no violation. Release 1.3's layout ended at 2 tracks
  after 18 runs on separate causes (`runs/compact_floorplan.rst`); the
  derivative's own netlist first overflowed by 308 tracks, and placement
  densities from 0.64 to 0.80 left 4 to 347 before a cap on the passage
  below the stack brought it to 2 (`signoff/pending`,
  `runs/compact_power.rst`).
- The power figures are the power table's, which charges a clocked register
  that holds its value 43.0 fJ a cycle, about twice the kit's clock-pin
  energy (design review P12), so the physical saving of the derivative's
  register-level gates may be smaller than its check shows. The lanes'
  pipeline registers (597 bits, 4.6 mW at full load) load in every cycle,
  because their RTL has no enable; an enable from each stage's valid bit is
  listed for a later RTL change (specification, section 11.5).
- Global routing ends 3 tracks over the derated capacity on three Metal1
  edges at the south-west corner of bank 1's AIR macro (from 648), against the
  flow's rule of none before detailed routing; detailed routing closes with no
  violation (`signoff/pending`, run r18).
- A routed netlist is not proved against the RTL directly (117 points
  undecided on the base); it is linked through its placed netlist instead,
  and the link from the placed netlist to the RTL pairs no registers, holds
  `scan_en` and `scan_mode` at 0 and takes clock gates as enables, while the
  routed and ECO links are register by register with the scan inputs free.
  That the DEF and GDS hold the netlists that the proofs read is left to
  sign-off's LVS. Sign-off's rtl check still rests 406 of its 18,412 compare
  points on 20,000 random cycles and not on a proof, in every revision, and
  399 in the derivative.
- The kit's density rules were not run, because the block carries no metal
  fill.
- The base's views give `cnt_sof` a setup time up to 21 ps higher than the
  block has (pessimistic): its input buffer sits at the end of a 107 fF wire,
  which a view stands for by a lumped pin capacitance. The base keeps that
  layout; the 120 MHz revision's round 1 buffers the port at its pin, and
  the grade keeps that buffer.
- The base's views read some input hold times low against the block
  (optimistic): `cnt_sof` -18.7 ps at the slow corner and -11.8 ps at the
  fast one, where the block has 0.62 and 0.20 ns of hold slack on it, and
  four more ports (`cnt_data[31]`, `cnt_data[30]`, `cnt_valid`,
  `cnt_data[14]`) -5 to -7.7 ps at the slow corner (rel4). `cnt_sof`'s
  reading is release 1.1's, and timing each gate input alone did not
  change the base's low readings. The likely cause is the one that makes
  `cnt_sof`'s setup time read 21 ps high, its 679 um port wire lumped into
  the view's pin, since a later edge at the pin raises a setup time and
  lowers a hold time by about as much; this is reasoned from the figures,
  not traced. The integration notes ask a chip that uses the base's views
  to add 19 ps to `cnt_sof`'s hold requirement.
- The common +2 to +3 ps on the hold time of every `clk` input in the views
  of both ECO revisions at the slow corner is about 1.1 ps of clock-pin slew
  in the agreement's wrapper and about 1 ps inferred by subtraction, not
  isolated.
- One control mutant survives (`u_input.count_q` without its reset). No test
  can show it: every read of the counter needs a flag that is reset, and every
  way of opening a view writes it. In the cal1k derivative a second control
  mutant survives the locked bench (102, the air read's pixel taken off its
  request), which the store's unit testbench kills.

## Building and testing

The test command is `bash .ci/run`, which installs the system packages it uses
and runs `make ci`: the reference model's self-test, a check that the committed
test cases equal a fresh generation, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through global placement with its
stop rules and floorplan check, the equivalence proof of the placed netlist,
the scan shift through all eight chains, the four-state reset check, the
sign-off command's early run on the placed design, for the compact
derivative its own synthesis and flow through global placement, stop rules,
floorplan check, equivalence proof of its placed netlist and early run, and
for the cal1k derivative the sign-off command's function checks on its RTL,
its store's unit testbench, its host-rule test and the same steps as the
compact derivative's, and for the bad-pixel revision the sign-off command's
function checks on its RTL with its case sets and directed test, the
directed test alone and its synthesis (its layout is an ECO on a routed
database, which only `make signoff` builds).
It ends with a line `N passed, M failed` (31 passed, 0 failed, 1,153 s of steps, on a clean clone of commit fa0d7ed with an empty HOME and a bare environment, on 2026-12-22, beside the release run rel9 on the same machine; later commits change only documents and run records).

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, global placement and scan stitching |
| `make gds final-def` | the flow on to the routed, merged GDS and the DEF for sign-off |
| `make gds final-def LAYOUT=compact` | the same for the compact derivative, in `build/pcp-compact`; `LAYOUT=compact` serves every flow and check target |
| `make gds final-def LAYOUT=cal1k` | the same for the cal1k derivative, in `build/pcp-cal1k`; `LAYOUT=cal1k` serves every flow and check target |
| `make signoff` | all six revisions and both derivatives from a clean checkout to GDS, ECO rounds included, each one's whole sign-off run with `--release` and every own check, the equivalence proofs from the RTL to each routed netlist, scan shift and the four-state check on each routed netlist (180 minutes in rel9, 8 threads, beside other runs) |
| `make equivalence` | the placed netlist against the RTL (`LAYOUT=compact` or `LAYOUT=cal1k` for a derivative) |
| `make equivalence-routed` | a layout's routed netlist against its placed netlist, register by register |
| `make equivalence-routed-fault` | the same proof on a copy with one gate's function changed, which must fail |
| `make idle-power LAYOUT=compact` | the sign-off command's power check on the full-load and idle windows, and idle over full load |
| `make eco ECO_REVISION=eco120b` | the bad-pixel revision's ECO round on the 120 MHz revision's last round, with that revision's whole run's parasitics |
| `make eco-def-check ECO_REVISION=eco120b` | the round's DEF against its start by change list (`eco-def-check-fault` on a copy with one cell moved) |
| `make eco-gds-layers ECO_REVISION=eco120b` | the round's GDS against its start's, layer by layer |
| `make eco-flag-proof ECO_REVISION=eco120b` | the round with its flag registers cut out, proved against its start (`eco-flag-proof-fault` with one gate changed, `eco-equiv-fault` for sign-off's checks with the flag from bit 11) |
| `make eco-flag-paths ECO_REVISION=eco120b` | the worst setup and hold paths through each new cell and overall |
| `make bad-flag-test` | the directed test of the flag (`BAD_FLAG_FILES` takes another file list) |
| `python3 scripts/flag_mutants.py --jobs 4` | the mutants of the flag's new lines, with proofs of those taken as equivalent (`--mutants tests/mutants/bad_status.toml --design rtl/eco120m/design.json --directed bad-flag-test bad-status-test` for STATUS.BAD's) |
| `make eco ECO_REVISION=eco120s` | the spare cells on the bad-pixel revision's last round, with its whole run's parasitics |
| `make spare-map ECO_REVISION=eco120s` | a picture of the spare groups over the die, the group table and each kind's largest distance to any cell (`ECO_REVISION=eco120m` draws the used spares in red) |
| `make eco-spare-check ECO_REVISION=eco120s` | every spare output unloaded and every spare input on a spare tie net (`eco-spare-check-fault` with one spare joined to a live net) |
| `make eco-spare-proof ECO_REVISION=eco120s` | the round with its spares removed, proved against eco120b (`eco-spare-proof-fault` with one gate changed) |
| `make eco ECO_REVISION=eco120m` | STATUS.BAD as a metal-only round on eco120s's last round: no cell added, removed, moved or resized |
| `make eco-bad-proof ECO_REVISION=eco120m` | the round with STATUS.BAD tied to 0, proved against eco120s (`eco-bad-proof-fault`, and `eco-equiv-fault` for sign-off's checks with BAD set from LSAT's event) |
| `make eco-gds-layers-fault ECO_REVISION=eco120m` | the metal-only GDS comparison on a copy with one filler swapped, which must fail |
| `make bad-status-test` | the directed test of STATUS.BAD (`bad-status-test-fault` must fail it on eco120b's RTL) |
| `make host-rule-test`, `make host-rule-proof` | the cal1k host rule by directed test and bounded proof (each with a `-fault` target) |
| `make store-test` | the cal1k store's unit testbench against its memory model (`STORE_RTL` takes a changed copy) |
| `make read-capture LAYOUT=cal1k` | each `A_DOUT` pin of the cal1k macros wired to its capture register alone, on the routed netlist |
| `make read-capture-timing LAYOUT=cal1k` | each bank's read capture and the worst register path on a sign-off run's parasitics, setup at the slow corner and hold at the fast one |
| `python3 scripts/power_breakdown.py --run DIR [--compare DIR]` | a power run of the sign-off command broken down by group, unit, drive, net class and instance |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner (sign-off's) and SDC per mode of every revision in `build/pcp/handoff/base/`, `eco120/`, `eco130/`, `eco120b/`, `eco120s/` and `eco120m/`, and of the derivatives in `build/pcp-compact/handoff/compact/` and `build/pcp-cal1k/handoff/cal1k/`, and the agreement of the views with the block |
| `make handoff-agreement REVISION=base` | the table of one revision's views against the block, port by port, at the slow and fast corners |
| `make correlate` | the router's timing of a routed database on sign-off's SPEF, against sign-off's reports |
| `make post-route` | timing repair and incremental routing of a routed database (the ECO rounds' stage) |
| `make eco ECO_BASE_RUN=build/signoff/release` | the 120 MHz revision's ECO rounds on the base's routed database, with the parasitics of a base sign-off run (`make signoff` passes its own) |
| `make eco ECO_REVISION=eco130` | the 130 MHz grade's rounds on the 120 MHz revision's last round, with the parasitics of that revision's whole run (`build/signoff/release-eco120`) |
| `make eco-paths ECO_REVISION=eco130` | a round's failing setup endpoints by group and each group's worst path, stage by stage, on a sign-off run's parasitics of that round |
| `make eco-cell-map ECO_REVISION=eco130` | a picture of the cells that a revision's last round changed, over the die |
| `make eco-port-wires` | each port's wire in the base and after the last round, failing on a wire over the 120 MHz round 1 rule (`ECO_REVISION` selects the revision) |
| `make port-wires LAYOUT=compact` | each port's routed wire of a layout, failing on a wire over the same rule |
| `make congestion-map` | a picture of the global-route overflow over the units (`CONGESTION_REPORT=congestion_post_recover_power.rpt` for the stage's last route) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is meant to be a link to a folder outside the checkout (for example
`ln -s /var/cache/pcp/build build`); without one, it is made as a folder.

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the block off. It also needs OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. The synthesis, layout, four-state simulation and
equivalence programs, and which step each runs, are described in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/cal1k/` the cal1k derivative's store and its design file; `rtl/eco120b/` the bad-pixel revision's changed units and its design file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `tests/` | harnesses of the scan shift and four-state checks, the cal1k store's unit and host-rule testbenches, the flag's directed test, its mutants (`tests/mutants/`) and the formal harnesses (`tests/formal/`) |
| `constraints/` | SDC by mode (`func`, `shift`), interfaces, synthesis and flow variants |
| `flow/` | flow settings (the derivatives' in `flow/compact.mk` and `flow/cal1k.mk`), floorplan generator, layout hooks, post-route stage and release steps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and the CI sequence |
| `signoff/` | sign-off configurations of the four revisions and the two derivatives, the locked limits and the pending list |
| `eco/` | the ECO revisions: rounds, design files and constraint patches (`eco/eco130/` for the 130 MHz grade, `eco/eco120b/` for the bad-pixel revision's edits and copies) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, pictures and report excerpts |
