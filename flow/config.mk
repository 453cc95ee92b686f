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
export SYNTH_SDC_FILE  = constraints/pcp_func.sdc
export SDC_FILE        = constraints/pcp_flow.sdc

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

# flow/floorplan.py sizes the outline and writes DIE_AREA and CORE_AREA
FLOORPLAN_UTILIZATION = 52
FLOORPLAN_ASPECT      = 1.5
FLOORPLAN_MARGIN      = 20
-include $(WORK_HOME)/floorplan.mk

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

export PLACE_DENSITY     = 0.65
export GPL_TIMING_DRIVEN = 0

# Chain 0 shifts the clk_axi domain, the other seven the clk domain
export SCAN_CHAIN_CLOCKS    = s_axi_aclk clk clk clk clk clk clk clk
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Timing is repaired in the hook, once the constraints are read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_post.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

include tools/tools.mk
