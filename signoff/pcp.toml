# ==============================================================================
# pcp.toml: sign-off configuration of level pcp (base revision, 115 MHz)
# ==============================================================================

include = "signoff/pcp.limits.toml"
design  = "design.json"

# The power windows are the workload's full load unless the idle check names
# its own (scripts/idle_power.py through make idle-power); the clock period is
# the base revision's unless a timing report at 120 MHz names 8.333. work is
# the flow's WORK_HOME.
[vars]
window_from  = "load_start_ns"
window_to    = "load_end_ns"
clock_period = "8.6955"
work         = "build/pcp"

[files]
synth = "$work/synth/pcp_top.v"
def   = "$work/results/ihp-sg13g2/pcp/base/6_final.def"
gds   = "$work/results/ihp-sg13g2/pcp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcp_func.sdc"]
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

[power]
workload = "test=workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
