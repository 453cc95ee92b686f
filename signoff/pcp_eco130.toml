# ==============================================================================
# pcp_eco130.toml: sign-off configuration of the 130 MHz speed grade
# ==============================================================================

include = "signoff/pcp.limits.toml"
name    = "pcp-eco130"
design  = "eco/eco130/design.json"

# The grade is a timing ECO of the 120 MHz revision's released layout (its
# last round), made from the same base layers. Its layout is the grade's last
# round, which make eco-final ECO_REVISION=eco130 links into build/eco130/final
# (the grade's round 0 is the 120 MHz revision's last round itself). Frozen
# items and the cell budget count against the base DEF, so the 120 MHz
# revision's changes count too. base_placed_cells is the base layout's placed
# standard-cell count, which eco/eco.mk passes from a sign-off run on the base
# DEF. A run without it fails the cell budget, since the zero leaves the share
# undefined.
[vars]
window_from       = "load_start_ns"
window_to         = "load_end_ns"
clock_period      = "7.692"
base_def          = "build/pcp/results/ihp-sg13g2/pcp/base/6_final.def"
eco_def           = "build/eco130/final/6_final.def"
eco_gds           = "build/eco130/final/6_final.gds"
eco_synth         = "build/pcp/synth/pcp_top.v"
eco_sdc           = "build/eco130/constraints/pcp_func.sdc"
base_placed_cells = "0"

# The ECO changes no function, so the synthesized netlist stays the base's
[files]
synth = "$eco_synth"
def   = "$eco_def"
gds   = "$eco_gds"

# ------------------------------------------------------------------------------
# ECO limits
# ------------------------------------------------------------------------------

# Only sizes, buffers and placement of standard cells may change. Macros,
# pins and the outline stay, the clock tree and its gates stay, and the power
# grid above the signal layers stays wire for wire.
[frozen]
start  = "$base_def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "timing ECO on the routed base: no function, pin, outline, clock-tree or grid change"

[[goal]]
figure = "period_ns"
max    = 7.692

[[goal]]
figure = "period_s_axi_aclk_ns"
max    = 15.385

# At most 5 % of the base's placed standard cells are added, resized or moved
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / $base_placed_cells"
max    = 5.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints are the base's with eco/pcp_func_130mhz.patch,
# which make applies to a copy (make eco-constraints ECO_REVISION=eco130)
[[mode]]
name = "func"
sdc  = ["$eco_sdc"]
vars = { PCP_CLOCK_PERIOD = "$clock_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every neighbour drives through about a buf_4 and loads an output with one
# register input and about 100 um of wire. Scan ports are held to a quarter of
# the period in each direction, as the tester's own budget.
[[timing.port]]
name       = ["*"]
driver     = "sg13g2_buf_4"
load_ff    = 20
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface ignores address bits 1:0; every access is a 32-bit word"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "reset ports are asynchronous; each is sampled as data by a two-flop synchronizer of its own domain"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules take over an hour on this die and are left out, as a
# release run leaves them out above 10,000 cells; the main deck runs in full.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload runs at the 130 MHz period of eco/eco130/design.json
[power]
workload = "test=workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
