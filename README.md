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
clock gating. The base revision is built for 115 MHz at the slow corner
(1.08 V, 125 C); the 120 MHz revision is to follow by timing ECO on its routed
database.

![Routed layout of pcp, 2,440 x 1,648 um](runs/pcp_routed.png)

The picture above is the routed layout of commit 9f122fd (`make route-image`
at 4 um a pixel), the layout that passed the whole run full3.

## Targets and results

The base revision is not signed off yet. Sign-off is one `make signoff` from
a clean checkout that ends in SIGNOFF PASS with the project's own checks
passing, and that has not been run. The whole run `signoff run
signoff/pcp.toml` on commit 9f122fd (run full3) gave SIGNOFF PASS, and the
project's own checks passed on the same layout, run one by one. The table
gives each target against the measured result; `runs/signoff_full3.rst` and
`runs/signoff.csv` hold the run's figures.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Throughput | at most 6,144 cycles a view | 6,144 | bench `+test=workload`, full3 | met |
| Setup, 115 MHz, slow corner, 5 % OCV | slack >= 0 | +0.636 ns | full3 | met |
| Setup, 120 MHz, same layout | slack >= 0 | +0.284 ns | `--only slack -D clock_period=8.333` on full3's layout | met on the base layout |
| Hold, slow and fast | slack >= 0 | +0.219 ns slow, +0.035 ns fast | full3 | met |
| Clock insertion delay | at most 3.0 ns at every sink | 2.14 ns slow, 1.38 typical, 0.97 fast (SRAM pins 1.70 ns) | `make insertion-delay` on full3 | met |
| Idle standard-cell power | at most 15 % of full load | 12.0 % (5.13 of 42.72 mW, typical corner) | `make idle-power` on full3's layout | met |
| Static IR drop | at most 3 % per rail | 0.09 % (1.07 mV) at full load | full3 | met |
| Cells | about 32,000; ceiling 64,000 | 48,215 synthesized (46,864 logic cells), 57,259 placed | full3 | within the ceiling |
| Bench on RTL and netlists | every run passes | 11 of 11 on RTL; gatesim 22 of 22 | full3 | met |
| Coverage | 90 % of lines and branches | 100 % and 100 % | full3 | met |
| Mutants | 26 of 30; 14 of 20 in control | 30 of 30; 19 of 20 | full3 | met |
| Equivalence | proved | equiv and rtl pass | full3 | met |
| Routing, antennas, DRC, LVS | no violation | 0, 0, 0, pass | full3 | met |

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
- Constraints by mode with the locked port shares, the flow from RTL to a
  merged GDS in about 6 minutes, scan in eight chains, hand-off views
  (`make handoff`), and run records in `runs/`.
- The project's own checks, each seen to fail on a bad input: floorplan and
  scan targets (`scripts/check_floorplan.py`), placement stop rules
  (`scripts/check_place.tcl`), scan shift through every chain
  (`scripts/scan_shift.py`, 5,064 flops), four-state reset check
  (`make xcheck`), clock insertion delay (`scripts/insertion_delay.tcl`), and
  idle over full-load power (`scripts/idle_power.py`).

Open:

- The 120 MHz ECO revision has not been started; the base layout's slack at
  120 MHz is in the table.
- Global routing of the signed-off layout ends with 674 tracks over the
  derated capacity (every such edge with free tracks), up from 18 before the
  gating change moved the placement; detailed routing is clean.
- Hold at the fast corner is +0.035 ns, under the flow's 0.1 ns aim, because
  the flow's estimates and the sign-off extraction differ on these paths; the
  flow has no hold repair after routing.
- One control mutant survives (`u_input.count_q` without its reset). No test
  can show it: every read of the counter needs a flag that is reset, and every
  way of opening a view writes it.
- `make signoff` (layout, whole run and own checks in one target) has been
  run only on its failure paths; its parts were run one by one for full3.
- The kit's extra DRC rules and density rules have not been run on the final
  layout (left out above 10,000 cells, as at a release).

## Building and testing

The test command is `bash .ci/run`, which installs the system packages it uses
and runs `make ci`: the reference model's self-test, a check that the committed
test cases equal a fresh generation, the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through global placement with its
stop rules and floorplan check, the equivalence proof of the placed netlist,
the scan shift through all eight chains, the four-state reset check, and the
sign-off command's early run on the placed design. It ends with a line
`N passed, M failed`.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, global placement and scan stitching |
| `make gds final-def` | the flow on to the routed, merged GDS and the DEF for sign-off |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/pcp/handoff/` |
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
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `tests/` | harnesses of the scan shift and four-state checks |
| `constraints/` | SDC by mode (`func`, `shift`), interfaces, synthesis and flow variants |
| `flow/` | flow settings, floorplan generator and layout hooks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and the CI sequence |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, run records, pictures and report excerpts |
