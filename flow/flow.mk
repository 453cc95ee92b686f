# ==============================================================================
# flow.mk: layout of pcp_top from synthesis to GDS
# ==============================================================================

include flow/config.mk

FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PYTHON      ?= python3

# The stock flow's make, which runs each step that is named as do-STEP
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) VERILOG_FILES="$(VERILOG_FILES)"

.PHONY: synth floorplan place place-repair cts grt route finish final-def gds \
        check-place check-floorplan place-image route-image congestion-map place-timing stage-timing \
        clean-flow

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_3_place_gp.def
place-repair: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.odb
final-def: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Settings of each stage
# ------------------------------------------------------------------------------

# A stage runs again when its scripts or its own settings change, so an edit
# of flow/config.mk restarts the flow at the stage that it concerns. Each
# stamp holds the values that one stage reads, and is rewritten only when they
# differ.
STAMPS = $(WORK_HOME)/settings

define stage_settings
$$(STAMPS)/$(1).mk: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(foreach name,$(2),'$$(name) = $$($$(name))') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOORPLAN_SETTINGS = PLATFORM DESIGN_NAME SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS \
                     FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_MARGIN MIN_ROUTING_LAYER \
                     MAX_ROUTING_LAYER MACRO_PLACE_HALO MACRO_BANK_CHANNEL MACRO_WINDOW_CHANNEL MACRO_STACK_DROP \
                     MACRO_STACK_EAST_INSET MACRO_STACK_GRID MACRO_EAST_END_DENSITY \
                     MACRO_MOUTH_DENSITY MACRO_CORNER_DENSITY MACRO_CORNER_SIZE MACRO_PASSAGE_DENSITY RTLMP_ARGS \
                     PIN_MIN_INTERVAL PIN_MACRO_REACH MACRO_STACK_CORNER_DENSITY
PLACE_SETTINGS     = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GLOBAL_PLACEMENT_ARGS SCAN_CHAIN_CLOCKS
SYNTH_SETTINGS     = SYNTH_SDC_FILE SYNTH_GATING_EXCEPT
REPAIR_SETTINGS    = SETUP_SLACK_MARGIN
CTS_SETTINGS       = CTS_ARGS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_SLACK_MARGIN \
                     HOLD_SLACK_MARGIN SKIP_CTS_REPAIR_TIMING PORT_BUFFER_SPAN READ_CAPTURE_SLACK
GRT_SETTINGS       = GLOBAL_ROUTE_ARGS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MAX_REPAIR_ANTENNAS_ITER_GRT \
                     SKIP_INCREMENTAL_REPAIR
ROUTE_SETTINGS     = FILL_CELLS MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_ARGS
FINISH_SETTINGS    = USE_FILL ADDITIONAL_GDS

$(foreach stage,SYNTH FLOORPLAN PLACE REPAIR CTS GRT ROUTE FINISH, \
    $(eval $(call stage_settings,$(stage),$($(stage)_SETTINGS))))

.PHONY: FORCE
FORCE:

FLOORPLAN_HOOKS = $(MAKE_TRACKS) $(FASTROUTE_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) \
                  $(POST_MACRO_PLACE_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(POST_PDN_TCL) flow/floorplan.py \
                  $(STAMPS)/FLOORPLAN.mk
PLACE_HOOKS     = $(POST_GLOBAL_PLACE_TCL) $(STAMPS)/PLACE.mk
REPAIR_HOOKS    = $(POST_RESIZE_TCL) $(STAMPS)/REPAIR.mk
CTS_HOOKS       = $(POST_CTS_TCL) flow/cts_post.tcl flow/cts_post_compact.tcl flow/read_capture_skew.tcl \
                  $(STAMPS)/CTS.mk
GRT_HOOKS       = $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(STAMPS)/GRT.mk
ROUTE_HOOKS     = $(PRE_DETAIL_ROUTE_TCL) $(STAMPS)/ROUTE.mk
FINISH_HOOKS    = $(STAMPS)/FINISH.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

ifneq ($(filter compact cal1k,$(LAYOUT)),)
# A derivative takes the base's pin order, which the base's own make brings
# up to date without the derivative's period
$(PIN_ORDER_DEF): FORCE
	env -u PCP_CLOCK_PERIOD -u PCP_FUNC_SDC $(MAKE) --no-print-directory LAYOUT=base REVISION=base $@

# The 120 MHz revision's functional constraints in a copy
$(PCP_FUNC_SDC): constraints/pcp_func.sdc $(COMPACT_SDC_PATCH)
	@rm -rf $(WORK_HOME)/patched && mkdir -p $(WORK_HOME)/patched/constraints $(@D)
	cp constraints/pcp_func.sdc $(WORK_HOME)/patched/constraints/
	cd $(WORK_HOME)/patched && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(COMPACT_SDC_PATCH)
	mv $(WORK_HOME)/patched/constraints/pcp_func.sdc $@
	@rm -rf $(WORK_HOME)/patched
endif

$(SYNTH_NETLIST_FILES): $(SYNTH_INPUTS) $(STAMPS)/SYNTH.mk
	$(SYNTHESIZE)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST_FILES)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILE) $(FUNC_SDC) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp $(SDC_FILE) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline follows the synthesized area until the RTL is frozen
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS) $(PIN_ORDER_DEF)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST_FILES) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --macros $(SRAM_MACROS) \
		--utilization $(FLOORPLAN_UTILIZATION) --aspect $(FLOORPLAN_ASPECT) --margin $(FLOORPLAN_MARGIN) \
		--halo $(lastword $(MACRO_PLACE_HALO)) --bank-channel $(MACRO_BANK_CHANNEL) \
		--window-channel $(MACRO_WINDOW_CHANNEL) \
		$(if $(FLOORPLAN_FROZEN_CORE),--frozen-core $(FLOORPLAN_FROZEN_CORE)) \
		--makefile $(WORK_HOME)/floorplan.mk --json $(WORK_HOME)/floorplan.json
	$(ORFS) do-floorplan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Through global placement, where the scan chains are stitched
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ------------------------------------------------------------------------------
# Repair on the placement
# ------------------------------------------------------------------------------

# repair_design, setup repair against ideal clocks, and legalization
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(REPAIR_HOOKS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

%.def: %.odb
	$(WRITE_DEF)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree, then the constraints read again against it and timing repaired
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS) $(wildcard constraints/*.sdc)
	$(ORFS) do-4_1_cts do-4_cts

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global routes, repair on them and antenna repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(GRT_HOOKS)
	$(ORFS) do-5_1_grt

# Fill cells go in ahead of detailed routing
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_HOOKS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# The final report writes the database, the DEF for sign-off (without the
# routing obstructions over the macros), the netlist and the SPEF
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def &: $(FLOW_RESULTS)/5_route.odb $(FINISH_HOOKS)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The routed netlist comes with the database; a report that left it out fails
$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.odb
	@test -s $@ || { echo "The final report wrote no $@"; exit 1; }

# The cells' and the macros' GDS merged into the final layout
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, with the constraints of
# both modes as well as its own.
CHECKED_SDC = $(SDC_FILE) $(FUNC_SDC) constraints/pcp_shift.sdc

check-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	for sdc in $(CHECKED_SDC); do \
		log=$(WORK_HOME)/check_place_$$(basename $$sdc .sdc).log; \
		ODB_FILE=$< CHECK_SDC=$$sdc $(RUN_LAYOUT) scripts/check_place.tcl > $$log 2>&1; \
		status=$$?; grep "CHECK PLACE" $$log; \
		[ $$status -eq 0 ] && grep -q "CHECK PLACE PASSED" $$log || exit 1; \
	done

# The placed design and the flow's settings against the floorplan and scan
# targets
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.def
	$(PYTHON) scripts/check_floorplan.py $(WORK_HOME) $(FLOORPLAN_CHECK_ARGS)

# Picture of the placed design; IMAGE_RESOLUTION=3 (um a pixel) gives a small one
place-image: $(FLOW_RESULTS)/3_3_place_gp.def
	DEF_FILE=$< IMAGE_FILE=$(WORK_HOME)/pcp_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/save_image.tcl > $(WORK_HOME)/pcp_placed.log 2>&1

# Picture of the routed design
route-image: $(FLOW_RESULTS)/6_final.def
	DEF_FILE=$< IMAGE_FILE=$(WORK_HOME)/pcp_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/save_image.tcl > $(WORK_HOME)/pcp_routed.log 2>&1

# Picture of the global-route overflow over the placed units, with the
# overflow by tile and the units whose nets cross the overflowing edges.
# CONGESTION_REPORT=congestion_post_recover_power.rpt takes the last
# incremental route of the stage in place of the first full one.
PYTHON_EXE ?= python3
CONGESTION_REPORT ?= congestion.rpt
congestion-map: $(FLOW_RESULTS)/5_1_grt.def
	$(PYTHON_EXE) scripts/congestion_map.py --def $< --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
		--congestion $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/$(CONGESTION_REPORT) \
		--image $(WORK_HOME)/congestion.png

# Worst slack at placement in functional mode at the slow corner;
# PCP_CLOCK_PERIOD=8.333 gives the 120 MHz revision
place-timing: $(FLOW_RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< $(RUN_LAYOUT) flow/report_timing.tcl

# Slack of a later stage (STAGE=3_place, 4_cts, 5_1_grt, 5_route or 6_final)
# in functional mode at both corners, with clocks propagated behind the tree
STAGE ?= 3_place
stage-timing: $(FLOW_RESULTS)/$(STAGE).odb
	ODB_FILE=$< STAGE=$(STAGE) $(RUN_LAYOUT) flow/report_stage.tcl

clean-flow:
	rm -rf $(WORK_HOME)

