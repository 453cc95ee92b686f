# ==============================================================================
# flow.mk: synthesis, floorplan and placement of pcp_top
# ==============================================================================

include flow/config.mk

FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PYTHON      ?= python3

# The stock flow's make, which runs each step that is named as do-STEP
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) VERILOG_FILES="$(VERILOG_FILES)"

FLOORPLAN_HOOKS = $(MAKE_TRACKS) $(FASTROUTE_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) \
                  $(POST_MACRO_PLACE_TCL) $(TAPCELL_TCL) $(PDN_TCL) flow/floorplan.py flow/config.mk
PLACE_HOOKS     = $(POST_GLOBAL_PLACE_TCL)

.PHONY: synth floorplan place check-place check-floorplan place-image place-timing clean-flow

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_3_place_gp.def

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH_NETLIST_FILES): $(SYNTH_INPUTS)
	$(SYNTHESIZE)

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST_FILES)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILE) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp $(SDC_FILE) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline follows the synthesized area until the RTL is frozen
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST_FILES) \
		--lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --macros $(SRAM_MACROS) \
		--utilization $(FLOORPLAN_UTILIZATION) --aspect $(FLOORPLAN_ASPECT) --margin $(FLOORPLAN_MARGIN) \
		--halo $(lastword $(MACRO_PLACE_HALO)) --bank-channel $(MACRO_BANK_CHANNEL) \
		--window-channel $(MACRO_WINDOW_CHANNEL) \
		--makefile $(WORK_HOME)/floorplan.mk --json $(WORK_HOME)/floorplan.json
	$(ORFS) do-floorplan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Through global placement, where the scan chains are stitched
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

%.def: %.odb
	$(WRITE_DEF)

# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, with the constraints of
# both modes as well as its own.
CHECKED_SDC = $(SDC_FILE) constraints/pcp_func.sdc constraints/pcp_shift.sdc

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
	$(PYTHON) scripts/check_floorplan.py $(WORK_HOME)

# Picture of the placed design
place-image: $(FLOW_RESULTS)/3_3_place_gp.def
	DEF_FILE=$< IMAGE_FILE=$(WORK_HOME)/pcp_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/save_image.tcl > $(WORK_HOME)/pcp_placed.log 2>&1

# Worst slack at placement in functional mode at the slow corner;
# PCP_CLOCK_PERIOD=8.333 gives the 120 MHz revision
place-timing: $(FLOW_RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< $(RUN_LAYOUT) flow/report_timing.tcl

clean-flow:
	rm -rf $(WORK_HOME)
