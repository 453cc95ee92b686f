# ==============================================================================
# compact.mk: layout settings of the compact derivative (LAYOUT=compact)
# ==============================================================================

# flow/config.mk includes this after the base's settings, which stand unless
# they are set again here. The derivative takes the base's constraints, and is
# timed at 120 MHz from the first placement.

export WORK_HOME = build/pcp-compact
BASE_RESULTS = build/pcp/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The derivative's own synthesis of the same RTL, in its WORK_HOME, at its
# period and with the base's gate settings. The reset ports are timed as
# inputs there, which lets the enables get register-level clock gates
# (specification, section 11).
export SYNTH_SDC_FILE = constraints/pcp_synth_compact.sdc

# The calibration banks' registers stay behind their bank's gate alone, so
# that the bank channels keep one gate level (specification, section 5). The
# coefficient and counter registers sit behind gates of their own that the
# workload never opens, so gates behind those would save nothing.
export SYNTH_GATING_EXCEPT = u_cal.g_bank* u_regs.coef_q* u_regs.counter_q*

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The 120 MHz revision's functional constraints: the base's with its patch,
# made in a copy by flow/flow.mk, and read by constraints/pcp_flow.sdc
export PCP_CLOCK_PERIOD = 8.333
export PCP_FUNC_SDC     = $(WORK_HOME)/constraints/pcp_func.sdc
FUNC_SDC                = $(PCP_FUNC_SDC)
COMPACT_SDC_PATCH       = eco/pcp_func_120mhz.patch

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core was sized from 65 % starting utilization at 1.5:1 with the base's
# margins and release 1.3's netlist, and is fixed as sized, since three more
# sites would break the die-area goal. The derivative's own netlist fills
# 64.0 % of it. The
# bank channels are 80 um. The line-buffer stack stands against the east core
# edge, under the east banks, so that the band west of it and both openings
# are one region for the window's logic and the lanes; it sits 30 um below
# the band's middle and then moves to bring the window channel's lower edge
# onto the global router's 7.2 um gcells (specification, section 10).
FLOORPLAN_UTILIZATION = 64
FLOORPLAN_FROZEN_CORE = 2147.04 1432.62
export MACRO_BANK_CHANNEL     = 80
export MACRO_STACK_DROP       = 30
export MACRO_STACK_EAST_INSET = -784.48
export MACRO_STACK_GRID       = 7.2
export MACRO_EAST_END_DENSITY =

# Wires turn where they leave the window channel's mouth and at the macros'
# free corners, which global routing left a track short: the cell density is
# capped at 20 % in 100 um before the mouth and at 50 % in 60 um squares at
# the corners.
export MACRO_MOUTH_DENSITY  = 20
export MACRO_CORNER_DENSITY = 50
export MACRO_CORNER_SIZE    = 60

# With the derivative's own netlist, line 2's capture registers stood along
# the macro's pins in the passage below the stack, and their wires to the
# window's logic overflowed its west mouth by 308 tracks. A 30 % cap in the
# passage keeps them west of it.
export MACRO_PASSAGE_DENSITY = 30

# The ports take the base's edges and order, read from the base's floorplan
export POST_MACRO_PLACE_TCL = flow/pins_ordered.tcl
export PIN_ORDER_DEF        = $(BASE_RESULTS)/2_floorplan.def

# The floorplan check holds the derivative to these settings and limits, and
# to the base's pin order
FLOORPLAN_CHECK_ARGS = --config flow/config.mk flow/compact.mk --limits signoff/pcp_compact.limits.toml \
                       --pin-order-from $(PIN_ORDER_DEF)

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The flow times the derivative at its own period, so setup keeps only a
# margin for the router's estimate against sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.1

# The placer spreads the cells to 0.68 and makes room for wires from 0.85
# of the capacity on, and global routes are drawn without timing weights,
# which left fewer tracks over where the wires turn; setup keeps 0.7 ns at
# global route.
export PLACE_DENSITY         = 0.68
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export GLOBAL_ROUTE_ARGS     = -critical_nets_percentage 0 -congestion_iterations 30 \
                               -congestion_report_iter_step 5 -verbose

# Port buffers after the tree (flow/port_buffers.tcl)
export POST_CTS_TCL     = flow/cts_post_compact.tcl
export PORT_BUFFER_SPAN = 100

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

# The derivative's own checks and runs keep to folders of their own
SIGNOFF_CONFIG = signoff/pcp_compact.toml
EARLY_OUT      = build/signoff/early-compact
CHECKS_OUT     = build/checks/compact
SIGNOFF_FULL   = build/signoff/release-compact
POWER_CONFIG   = signoff/pcp_compact.toml
POWER_LOAD     = build/signoff/power-load-compact
POWER_IDLE     = build/signoff/power-idle-compact
