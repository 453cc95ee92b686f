# ==============================================================================
# tools.mk: synthesis and place-and-route tools of the flow
# ==============================================================================

# Variables only, so that this file may be included more than once and in
# any order; flow/config.mk includes it for the stock flow's own make.

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

export SYNTH_EXE    ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
export NUM_CORES     = 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# gatesyn writes the netlist that the stock flow takes in place of Yosys's. It
# leaves buffer trees to layout, which the floorplan step removes.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export REMOVE_ABC_BUFFERS  = 1

SYNTH_INPUTS = $(VERILOG_FILES) $(SYNTH_SDC_FILE) $(wildcard constraints/*.sdc) \
               $(SLOW_LIB_FILES) tools/synth.tcl tools/tools.mk

# Recipe of $(SYNTH_NETLIST_FILES); the run record tells how the run ended
define SYNTHESIZE
	@mkdir -p $(@D)
	$(SYNTH_EXE) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log
endef

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

# The router's database cannot be read by OpenROAD itself, so a layout leaves
# as DEF for sign-off and for pictures. Recipe of FILE.def from FILE.odb.
define WRITE_DEF
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/write_def.tcl \
		> $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
endef

# Runs a script of OpenROAD commands on the flow's databases
RUN_LAYOUT = $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Sourced by flow/handoff_model.tcl before a view is written
export VIEW_TIMER_TCL = tools/view_timer.tcl
