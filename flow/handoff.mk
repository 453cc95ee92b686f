# ==============================================================================
# handoff.mk: views of the routed block for chip integration
# ==============================================================================

# Follows flow/flow.mk, flow/release.mk and eco/eco.mk, whose paths it takes.

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

# REVISION selects one revision's views; make handoff builds every one. An
# ECO revision's database is that of its last round, which make eco-final
# links into its ECO_HOME/final (eco/eco.mk).
HANDOFF_REVISIONS = base $(ECO_REVISIONS) $(DERIVATIVES)
REVISION         ?= $(if $(filter $(DERIVATIVES),$(LAYOUT)),$(LAYOUT),base)

HANDOFF_LAYOUT_base    = $(FLOW_RESULTS)/6_final
HANDOFF_PERIOD_base    = 8.6955
HANDOFF_SDC_func_base  = constraints/pcp_func.sdc
HANDOFF_SDC_shift_base = constraints/pcp_shift.sdc
# The base's whole sign-off run of make signoff (flow/release.mk), whose
# extracted parasitics the views carry
HANDOFF_SIGNOFF_base   = $(RELEASE_OUT)

# Each ECO revision: its last round, its period, its patched functional
# constraints (eco/eco.mk) and its whole run of make signoff
define handoff_eco_revision
HANDOFF_LAYOUT_$(1)    = $(ECO_HOME_$(1))/final/6_final
HANDOFF_PERIOD_$(1)    = $(ECO_PERIOD_$(1))
HANDOFF_SDC_func_$(1)  = $(ECO_HOME_$(1))/constraints/pcp_func.sdc
HANDOFF_SDC_shift_$(1) = constraints/pcp_shift.sdc
HANDOFF_SIGNOFF_$(1)   = $(ECO_RELEASE_OUT_$(1))
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call handoff_eco_revision,$(revision))))

# Each derivative: its own layout (LAYOUT=NAME, REVISION=NAME), at 120 MHz
# with the 120 MHz revision's functional constraints, and its whole run of
# make signoff
define handoff_derivative
HANDOFF_LAYOUT_$(1)    = $$(FLOW_RESULTS)/6_final
HANDOFF_PERIOD_$(1)    = 8.333
HANDOFF_SDC_func_$(1)  = $$(FUNC_SDC)
HANDOFF_SDC_shift_$(1) = constraints/pcp_shift.sdc
HANDOFF_SIGNOFF_$(1)   = $(DERIVATIVE_OUT_$(1))
endef
$(foreach derivative,$(DERIVATIVES),$(eval $(call handoff_derivative,$(derivative))))

ifneq ($(filter $(DERIVATIVES),$(REVISION) $(LAYOUT)),)
ifneq ($(REVISION),$(LAYOUT))
$(error Revision $(REVISION) on layout $(LAYOUT): a derivative's views need its own layout \
        (REVISION=NAME with LAYOUT=NAME), and that layout serves no other revision)
endif
endif

FINAL_LAYOUT    = $(HANDOFF_LAYOUT_$(REVISION))
HANDOFF_PERIOD  = $(HANDOFF_PERIOD_$(REVISION))
HANDOFF_SIGNOFF = $(HANDOFF_SIGNOFF_$(REVISION))
ifeq ($(FINAL_LAYOUT),)
$(error No hand-off revision $(REVISION); the revisions are $(HANDOFF_REVISIONS))
endif

HANDOFF_DIR  = $(WORK_HOME)/handoff/$(REVISION)
HANDOFF_LOGS = $(WORK_HOME)/handoff/logs/$(REVISION)
VIEW_STEM    = $(HANDOFF_DIR)/$(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift

VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEW_LIBS_typ_1p20V_25C   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                            $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

HANDOFF_VIEWS = $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_STEM).v \
                $(foreach mode,$(HANDOFF_MODES),$(VIEW_STEM)_$(mode).sdc) \
                $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_STEM)_$(corner).spef $(VIEW_STEM)_$(corner).lib)

.PHONY: handoff handoff-views

handoff:
	$(MAKE) --no-print-directory handoff-views handoff-agreement REVISION=base
	$(foreach revision,$(ECO_REVISIONS),\
		$(MAKE) --no-print-directory eco-final ECO_REVISION=$(revision) && \
		$(MAKE) --no-print-directory handoff-views handoff-agreement REVISION=$(revision) ECO_REVISION=$(revision) &&) true
	$(foreach derivative,$(DERIVATIVES),\
		$(MAKE) --no-print-directory handoff-views handoff-agreement LAYOUT=$(derivative) REVISION=$(derivative) &&) true

handoff-views: $(HANDOFF_VIEWS)
	@echo "Hand-off views of revision $(REVISION) in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# Runs a script of OpenROAD commands with its log in HANDOFF_LOGS, with the
# revision's clock period for the functional constraints. Arguments: log
# name, environment, script.
define RUN_VIEW_SCRIPT
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	PCP_CLOCK_PERIOD=$(HANDOFF_PERIOD) $(2) $(RUN_LAYOUT) $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

# The same with sign-off's timer, which reads a layout from LEF and DEF
define RUN_TIMER_SCRIPT
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	PCP_CLOCK_PERIOD=$(HANDOFF_PERIOD) $(2) $(OPENROAD) -exit -no_splash -threads 1 $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout, abstract and netlist
# ------------------------------------------------------------------------------

$(VIEW_STEM).gds: $(FINAL_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# The final report writes the netlist together with the database
$(VIEW_STEM).v: $(FINAL_LAYOUT).odb
	@mkdir -p $(@D)
	cp $(FINAL_LAYOUT).v $@

$(VIEW_STEM).lef: $(FINAL_LAYOUT).odb flow/handoff_lef.tcl
	$(call RUN_VIEW_SCRIPT,lef,ODB_FILE=$< LEF_FILE=$@,flow/handoff_lef.tcl)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each corner's SPEF is the one that the revision's sign-off run extracted from
# its final layout and timed, scaled to the corner as sign-off scales it. It is
# taken only if that run read the layout as it is now.
$(VIEW_STEM)_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef $(FINAL_LAYOUT).def $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_signoff_input.py --report $(HANDOFF_SIGNOFF)/report.json --file $(FINAL_LAYOUT).def
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Each mode's constraints as read on the routed block at the slow corner, so
# that the port budgets name the register whose clock arrival they count from
define mode_sdc
$(VIEW_STEM)_$(1).sdc: $(FINAL_LAYOUT).odb $(VIEW_STEM)_slow_1p08V_125C.spef $(HANDOFF_SDC_$(1)_$(REVISION)) \
                       constraints/pcp_interfaces.sdc flow/handoff_sdc.tcl
	$$(call RUN_VIEW_SCRIPT,sdc_$(1),ODB_FILE=$$< SPEF_FILE=$(VIEW_STEM)_slow_1p08V_125C.spef \
		LIB_FILES="$(VIEW_LIBS_slow_1p08V_125C)" MODE_SDC_FILE=$(HANDOFF_SDC_$(1)_$(REVISION)) \
		OUTPUT_SDC_FILE=$$@,flow/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(mode))))

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' included, so the timing views are written from the
# functional constraints without them.
MODEL_SDC = $(HANDOFF_LOGS)/$(DESIGN_NAME)_model.sdc

$(MODEL_SDC): $(VIEW_STEM)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "A driving cell is left in $@"; exit 1; fi

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# One session for each corner, with that corner's libraries alone. The
# library's name carries the revision, so that a chip can tell the views apart.
$(VIEW_STEM)_%.lib: $(FINAL_LAYOUT).odb $(VIEW_STEM)_%.spef $(MODEL_SDC) flow/handoff_model.tcl $(VIEW_TIMER_TCL)
	$(call RUN_VIEW_SCRIPT,lib_$*,ODB_FILE=$< SPEF_FILE=$(VIEW_STEM)_$*.spef LIB_FILES="$(VIEW_LIBS_$*)" \
		MODEL_SDC_FILE=$(MODEL_SDC) LIBRARY_NAME=$(DESIGN_NAME)_$(REVISION)_$* MODEL_FILE=$@,flow/handoff_model.tcl)

# ------------------------------------------------------------------------------
# Agreement of the timing views with the block
# ------------------------------------------------------------------------------

# At the slow and fast corners, the block on sign-off's parasitics and its
# timing view in a wrapper are timed by sign-off's timer with the hand-off
# constraints, each in a session of its own (flow/handoff_agreement.tcl). scripts/handoff_agreement.py
# sets the five input and five output ports of least slack side by side.
AGREEMENT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
AGREEMENT_DIR     = $(HANDOFF_LOGS)/agreement
AGREEMENT_TOP     = pcp_view_top
AGREEMENT_TABLES  = $(foreach corner,$(AGREEMENT_CORNERS),$(AGREEMENT_DIR)/$(corner).txt)

.PHONY: handoff-agreement handoff-agreement-views

# The figure files stay for the run record
.PRECIOUS: $(AGREEMENT_DIR)/block_%.tsv $(AGREEMENT_DIR)/view_%.tsv

handoff-agreement: handoff-agreement-views

handoff-agreement-views: $(AGREEMENT_TABLES)
	@cat $(AGREEMENT_TABLES)

$(AGREEMENT_DIR)/wrapper.v: $(VIEW_STEM).v scripts/handoff_agreement.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_agreement.py wrapper --netlist $< --module $(DESIGN_NAME) \
		--top $(AGREEMENT_TOP) --out $@

$(AGREEMENT_DIR)/view.sdc: $(VIEW_STEM)_func.sdc scripts/handoff_agreement.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_agreement.py sdc --sdc $< --out $@

$(AGREEMENT_DIR)/block_%.tsv: $(FINAL_LAYOUT).def $(VIEW_STEM)_%.spef $(HANDOFF_SDC_func_$(REVISION)) \
                              flow/handoff_agreement.tcl
	$(call RUN_TIMER_SCRIPT,agreement_block_$*,ROLE=block CORNER=$* DEF_FILE=$< SPEF_FILE=$(VIEW_STEM)_$*.spef \
		LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" LIB_FILES="$(VIEW_LIBS_$*)" \
		SDC_FILE=$(HANDOFF_SDC_func_$(REVISION)) FIGURE_FILE=$@,flow/handoff_agreement.tcl)

$(AGREEMENT_DIR)/view_%.tsv: $(VIEW_STEM)_%.lib $(VIEW_STEM).lef $(AGREEMENT_DIR)/wrapper.v $(AGREEMENT_DIR)/view.sdc \
                             flow/handoff_agreement.tcl
	$(call RUN_TIMER_SCRIPT,agreement_view_$*,ROLE=model CORNER=$* WRAPPER_FILE=$(AGREEMENT_DIR)/wrapper.v \
		LEF_FILES="$(TECH_LEF) $(VIEW_STEM).lef" \
		WRAPPER_TOP=$(AGREEMENT_TOP) LIB_FILES="$(firstword $(VIEW_LIBS_$*)) $<" \
		SDC_FILE=$(AGREEMENT_DIR)/view.sdc FIGURE_FILE=$@,flow/handoff_agreement.tcl)

$(AGREEMENT_DIR)/%.txt: $(AGREEMENT_DIR)/block_%.tsv $(AGREEMENT_DIR)/view_%.tsv \
                        $(HANDOFF_SIGNOFF)/timing/func/%/sta.tsv scripts/handoff_agreement.py
	$(PYTHON) scripts/handoff_agreement.py table --block $< --model $(AGREEMENT_DIR)/view_$*.tsv \
		--signoff $(HANDOFF_SIGNOFF)/timing/func/$*/sta.tsv --revision $(REVISION) --corner $* > $@ || { cat $@; exit 1; }
