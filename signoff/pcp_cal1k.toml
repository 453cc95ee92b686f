# ==============================================================================
# pcp_cal1k.toml: sign-off configuration of the cal1k derivative
# ==============================================================================

include = "signoff/pcp_cal1k.limits.toml"
name    = "pcp-cal1k"
design  = "rtl/cal1k/design.json"

# The derivative is the base's RTL with the calibration store of
# rtl/cal1k/ (four 1024x64 macros), which its design file lists in place of
# the base's store. It is synthesized and laid out in LAYOUT=cal1k's
# WORK_HOME, timed at 120 MHz with the 120 MHz revision's constraints, which
# the flow patches into a copy there. The power windows are the workload's
# full load unless the idle check names its own; the workload runs at the
# 120 MHz period of the design file.
[vars]
window_from  = "load_start_ns"
window_to    = "load_end_ns"
clock_period = "8.333"
work         = "build/pcp-cal1k"
base_def     = "build/pcp/results/ihp-sg13g2/pcp/base/6_final.def"

[files]
synth = "$work/synth/pcp_top.v"
def   = "$work/results/ihp-sg13g2/pcp/base/6_final.def"
gds   = "$work/results/ihp-sg13g2/pcp/base/6_final.gds"

# The ports keep the base's names, edges and order along each edge, so that a
# chip can take either layout with the same wiring order.
[frozen]
start  = "$base_def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps the base's ports and their order on each edge"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$work/constraints/pcp_func.sdc"]
vars = { PCP_CLOCK_PERIOD = "$clock_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The base's DEF, which the frozen check reads for the ports, holds the
# 512x64 macros; the derivative places none.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# The kit's extra rules take over an hour on a die of this size and are left
# out, as a release run leaves them out above 10,000 cells; the main deck runs
# in full, and make drc-extra runs the extra rules on their own.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
