# ==============================================================================
# cal1k.mk: layout settings of the cal1k derivative (LAYOUT=cal1k)
# ==============================================================================

# flow/config.mk includes this after the base's settings. The derivative takes
# the compact derivative's recipe (flow/compact.mk: its own synthesis at
# 8.333 ns with register-level gates, the 120 MHz revision's constraints, the
# base's pin order, port buffers after the tree) and sets again here what
# differs: its sources, its macros, its outline and its arrangement
# (specification, section 12).

include flow/compact.mk

export WORK_HOME = build/pcp-cal1k

# ------------------------------------------------------------------------------
# Sources and macros
# ------------------------------------------------------------------------------

# The design file rtl/cal1k/design.json lists the base's sources with the
# store of rtl/cal1k/ in place of the base's store and its 512x64 wrapper.
CAL1K_REPLACED      = rtl/pcp_cal.sv rtl/pcp_sram_512x64.sv
export VERILOG_FILES = $(sort $(filter-out $(CAL1K_REPLACED),$(wildcard rtl/*.sv)) $(wildcard rtl/cal1k/*.sv))

SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is sized from 65 % starting utilization at 1.5:1 with the
# derivative's own netlist and the base's margins (specification, section
# 12.4), and fixed as sized.
FLOORPLAN_UTILIZATION = 65
FLOORPLAN_FROZEN_CORE =

# Each bank's macro stands in a corner, flush with the core's edges, its pins
# facing the band; the bank's registers stand in a strip of
# MACRO_BANK_CHANNEL um in front of the pins. The line-buffer stack stands in
# the band 40 um from the east core edge: flush with it, the nets between
# the output unit's cells above and below the stack crossed the core margin
# beside the stack, and global routing overflowed there by 519 tracks (run
# cal1k-2).
export MACRO_PLACEMENT_TCL   = flow/macros_cal1k.tcl
export MACRO_BANK_CHANNEL    = 60
export MACRO_STACK_DROP      = 0
export MACRO_STACK_EAST_INSET = -704.48
export MACRO_STACK_GRID      = 7.2
export MACRO_MOUTH_DENSITY   = 20
export MACRO_CORNER_DENSITY  = 50
export MACRO_CORNER_SIZE     = 60
export MACRO_STACK_CORNER_DENSITY = 30
export MACRO_PASSAGE_DENSITY =

# The line integrals' pins stand on the east edge above and below the stack,
# none beside it or at the window channel's end, whose wires crowded the
# channel by 20 tracks (run cal1k-1) and the gap beside the stack by 37
# (run cal1k-3). The gap carries only the nets that pass the stack.
export PIN_MACRO_REACH  = 100
export PIN_MIN_INTERVAL = 100

FLOORPLAN_CHECK_ARGS = --config flow/config.mk flow/compact.mk flow/cal1k.mk \
                       --limits signoff/pcp_cal1k.limits.toml --pin-order-from $(PIN_ORDER_DEF)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each bank's read capture keeps at least 0.3 ns at the slow corner by
# buffers on its capture registers' clock (flow/read_capture_skew.tcl), ahead
# of the repair
export POST_CTS_TCL      = flow/cts_post_cal1k.tcl
export READ_CAPTURE_SLACK = 0.3

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/pcp_cal1k.toml
EARLY_OUT      = build/signoff/early-cal1k
CHECKS_OUT     = build/checks/cal1k
SIGNOFF_FULL   = build/signoff/release-cal1k
POWER_CONFIG   = signoff/pcp_cal1k.toml
POWER_LOAD     = build/signoff/power-load-cal1k
POWER_IDLE     = build/signoff/power-idle-cal1k
