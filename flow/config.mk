# ==============================================================================
# config.mk: layout settings of pcp_top on ihp-sg13g2
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = pcp_top
export DESIGN_NICKNAME = pcp
export WORK_HOME      ?= build/pcp

export VERILOG_FILES  ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_SDC_FILE  = constraints/pcp_synth.sdc
export SDC_FILE        = constraints/pcp_flow.sdc
export SYNTH_GATING_EXCEPT =
FUNC_SDC               = constraints/pcp_func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# The kit's own list, which the platform adds again in the stock flow
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# flow/floorplan.py sizes the outline from 52 % utilization of the
# synthesized cells and the macros and writes DIE_AREA and CORE_AREA. The core
# was fixed at RTL freeze (commit 7954766) to the size that it gave then, and
# the generator now only places that core in the die and reports the
# utilization, which scripts/check_floorplan.py holds to 52 % within 0.5.
FLOORPLAN_UTILIZATION = 52
FLOORPLAN_ASPECT      = 1.5
FLOORPLAN_MARGIN      = 20
FLOORPLAN_FROZEN_CORE = 2400.00 1602.72

export MAKE_TRACKS       = flow/tracks.tcl
export FASTROUTE_TCL     = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Macros, halos and channels in um
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export MACRO_PLACE_HALO     = 10 10
export MACRO_BANK_CHANNEL   = 100
export MACRO_WINDOW_CHANNEL = 80
export MACRO_STACK_DROP     = 65
export MACRO_STACK_EAST_INSET =
export MACRO_STACK_GRID       =
export MACRO_MOUTH_DENSITY    =
export MACRO_CORNER_DENSITY   =
export MACRO_CORNER_SIZE      =
export MACRO_PASSAGE_DENSITY  =
export MACRO_EAST_END_DENSITY = 30
export POST_MACRO_PLACE_TCL = flow/pins.tcl

# The macro placer only adds soft blockages round placed macros, which would
# keep the bank registers out of their channels; the cut rows give the halos.
export RTLMP_ARGS = -halo_width 0 -halo_height 0

export TAPCELL_TCL  = flow/tapcell.tcl
export PDN_TCL      = flow/pdn.tcl
export POST_PDN_TCL = flow/macro_keepouts.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Timing-driven placement shortens the long nets from the window to the lanes,
# which would otherwise spread across the band. The chains are stitched after
# it, by location. The window's charge-sharing logic is the largest unit, and
# at a density of 0.65 it spread round the line-buffer stack into both ends of
# the band, so that its own nets crowded the passages beside the stack; at
# 0.72 it stays nearer the stack.
export PLACE_DENSITY     = 0.72
export GPL_TIMING_DRIVEN = 1

# The placer's estimate of routes left its top 1 % at 1.1 times the capacity
# where the window channel, the north opening and the east band meet, and
# global routing overflowed at the same spots. The placer makes room for wires
# from 0.9 of the capacity on.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Chain 0 shifts the clk_axi domain, the other seven the clk domain
export SCAN_CHAIN_CLOCKS    = s_axi_aclk clk clk clk clk clk clk clk
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# Setup is repaired before the tree with the margin that the base revision
# keeps, the difference between the periods of 115 and 120 MHz, so that its
# register paths already hold at 120 MHz.
export POST_RESIZE_TCL    = flow/place_repair.tcl
export SETUP_SLACK_MARGIN = 0.36

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most eight sinks.
export CTS_CLUSTER_SIZE = 8

# Timing is repaired in the hook, once the constraints are read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_post.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# Hold is repaired with 0.1 ns in hand at both corners. Sign-off's extraction
# reads the SRAM data inputs and the scan inputs some 0.05 ns worse than the
# flow's estimates, and the SRAMs ask 0.7 ns of hold at the slow corner.
export HOLD_SLACK_MARGIN = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Fill cells alone: the kit's decap cells break its Metal1 spacing rule
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/fill.tcl

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

include tools/tools.mk

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# LAYOUT=compact builds the compact derivative in its own WORK_HOME, with the
# settings of flow/compact.mk over these, and LAYOUT=cal1k the cal1k
# derivative with those of flow/cal1k.mk; the base is the default.
export LAYOUT ?= base
ifeq ($(LAYOUT),compact)
include flow/compact.mk
else ifeq ($(LAYOUT),cal1k)
include flow/cal1k.mk
else ifneq ($(LAYOUT),base)
$(error No layout $(LAYOUT); the layouts are base, compact and cal1k)
endif

-include $(WORK_HOME)/floorplan.mk
