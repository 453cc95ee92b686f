# ==============================================================================
# pcp_eco120s.toml: sign-off configuration of the spare-cell revision
# ==============================================================================

include = "signoff/pcp.limits.toml"
name    = "pcp-eco120s"
design  = "rtl/eco120b/design.json"

# The revision is the bad-pixel revision with spare cells added to its routed
# layout, so its RTL and synthesized netlist are eco120b's.
# start_placed_cells is eco120b's placed standard-cell count, which make
# passes from eco120b's whole run. A run without it fails the cell budget,
# since the zero leaves the share undefined.
[vars]
window_from        = "load_start_ns"
window_to          = "load_end_ns"
clock_period       = "8.333"
start_def          = "build/eco120b/final/6_final.def"
eco_def            = "build/eco120s/final/6_final.def"
eco_gds            = "build/eco120s/final/6_final.gds"
eco_synth          = "build/eco120b/synth/pcp_top.v"
eco_sdc            = "build/eco120s/constraints/pcp_func.sdc"
start_placed_cells = "0"
power_workload     = "test=workload,case=flagged_workload"

[files]
synth = "$eco_synth"
def   = "$eco_def"
gds   = "$eco_gds"

# ------------------------------------------------------------------------------
# ECO limits
# ------------------------------------------------------------------------------

# Macros, pins, the outline and the power grid above the signal layers stay,
# and every start cell keeps its place (fillers are not judged). The tree
# keeps its cells and sinks; the spare flip-flops count as added to it,
# although their clock pins are tied.
[frozen]
start  = "$start_def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*_sdff_*"]
reason = "spare flip-flops with their clock pins on tie cells, added for later metal-only changes; no leaf reaches them"

[[goal]]
figure = "period_ns"
max    = 8.333

[[goal]]
figure = "period_s_axi_aclk_ns"
max    = 16.667

# At most 2 % of eco120b's placed standard cells are added, resized or moved
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / $start_placed_cells"
max    = 2.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints are the base's with eco/pcp_func_120mhz.patch,
# which make applies to a copy (make eco-constraints)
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

# The workload runs at the 120 MHz period of the revision's design file, on
# the flagged case unless power_workload names other plusargs (-D
# power_workload="+test=workload +case=workload" gives the 120 MHz
# revision's stimulus)
[power]
workload = "$power_workload"
from_ns  = "$window_from"
to_ns    = "$window_to"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# Directed test of the bad-pixel flag, which the spares leave unchanged
[[extra_bench]]
top      = "bad_flag_tb"
files    = ["tests/bad_flag_tb.sv"]
plusargs = ["+seed=1"]
