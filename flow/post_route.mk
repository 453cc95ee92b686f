# ==============================================================================
# post_route.mk: routed timing against sign-off, and post-route repair
# ==============================================================================

# Follows flow/flow.mk, whose paths it takes.

.PHONY: correlate correlate-own post-route

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

CORRELATION_CORNERS = slow_1p08V_125C fast_1p32V_m40C

TIMING_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
TIMING_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# Sign-off extracts the kit's one model of the rules and scales every
# capacitance to the corner.
export CAPACITANCE_SCALE_slow_1p08V_125C = 1.12
export CAPACITANCE_SCALE_typ_1p20V_25C   = 1.00
export CAPACITANCE_SCALE_fast_1p32V_m40C = 0.88

CORRELATION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Correlation with sign-off
# ------------------------------------------------------------------------------

# A sign-off run of the layout, whose parasitics and slack reports the router's
# timing is held to. Each corner is timed in a session of its own, and the 20
# worst endpoints (setup at the slow corner, hold at the fast one) must agree
# within CORRELATION_TOLERANCE ns.
CORRELATION_RUN       ?= build/signoff/full3
CORRELATION_LAYOUT    ?= $(FLOW_RESULTS)/6_final.odb
CORRELATION_OUT       ?= $(WORK_HOME)/correlation
CORRELATION_TOLERANCE ?= 0.020
CORRELATION_SDC        = constraints/pcp_func.sdc
CORRELATION_PERIOD    ?= 8.6955

# Stops unless the sign-off run read the DEF that lies beside a database, as
# its report names it. Arguments: database, sign-off run.
define check_signoff_layout
@test -f $(1:.odb=.def) || { echo "No $(1:.odb=.def) beside $(1)"; exit 1; }
@digest=$$(sha256sum $(1:.odb=.def) | cut -c1-64); \
grep -q "\"$$digest\"" $(2)/report.json \
	|| { echo "Sign-off run $(2) did not read $(1:.odb=.def)"; exit 1; }
endef

# Times the layout at one corner. Arguments: corner, SPEF, output stem.
define correlation_session
ODB_FILE=$(CORRELATION_LAYOUT) LIB_FILES="$(TIMING_LIBS_$(1))" SPEF_FILE=$(2) \
SDC_FILE=$(CORRELATION_SDC) PCP_CLOCK_PERIOD=$(CORRELATION_PERIOD) CORNER=$(1) SLACK_FILE=$(3)_$(1).tsv \
$(RUN_LAYOUT) flow/correlate.tcl > $(3)_$(1).log 2>&1 \
	|| { tail -n 20 $(3)_$(1).log; exit 1; };
endef

define correlation_table
$(PYTHON) scripts/timing_correlation.py --tolerance $(CORRELATION_TOLERANCE) --count 20 \
	--signoff-slow $(CORRELATION_RUN)/timing/func/slow_1p08V_125C/sta.tsv \
	--signoff-fast $(CORRELATION_RUN)/timing/func/fast_1p32V_m40C/sta.tsv \
	--router-slow $(1)_slow_1p08V_125C.tsv --router-fast $(1)_fast_1p32V_m40C.tsv \
	--table $(1).rst
endef

# The router's timing on sign-off's own parasitics
correlate:
	@mkdir -p $(CORRELATION_OUT)
	$(call check_signoff_layout,$(CORRELATION_LAYOUT),$(CORRELATION_RUN))
	@$(foreach corner,$(CORRELATION_CORNERS), \
		$(call correlation_session,$(corner),$(CORRELATION_RUN)/parasitics/$(corner).spef,$(CORRELATION_OUT)/signoff_spef))
	$(call correlation_table,$(CORRELATION_OUT)/signoff_spef)

# The router's timing on its own extraction, scaled to each corner
correlate-own:
	@mkdir -p $(CORRELATION_OUT)
	$(call check_signoff_layout,$(CORRELATION_LAYOUT),$(CORRELATION_RUN))
	ODB_FILE=$(CORRELATION_LAYOUT) TECH_LEF=$(TECH_LEF) EXTRACTION_RULES=$(CORRELATION_RULES) \
		SPEF_FILE=$(CORRELATION_OUT)/router.spef \
		CORNER_SPEF_FILES="$(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_OUT)/router_$(corner).spef $(CAPACITANCE_SCALE_$(corner)))" \
		$(RUN_LAYOUT) flow/extract.tcl > $(CORRELATION_OUT)/router_extract.log 2>&1 \
		|| { tail -n 20 $(CORRELATION_OUT)/router_extract.log; exit 1; }
	@$(foreach corner,$(CORRELATION_CORNERS), \
		$(call correlation_session,$(corner),$(CORRELATION_OUT)/router_$(corner).spef,$(CORRELATION_OUT)/router_spef))
	$(call correlation_table,$(CORRELATION_OUT)/router_spef)

# ------------------------------------------------------------------------------
# Post-route repair
# ------------------------------------------------------------------------------

# Reads a routed database and sign-off's parasitics of it, sources the edits
# of POST_ROUTE_SCRIPT if one is named, repairs setup and hold (and slew and
# capacitance with POST_ROUTE_REPAIR_DESIGN=1), routes the changed nets and
# writes 6_final.odb, .def, .v and .gds into POST_ROUTE_OUTPUT. An ECO round
# reads the database of the round before it.
POST_ROUTE_INPUT         ?= $(FLOW_RESULTS)/6_final.odb
POST_ROUTE_OUTPUT        ?= $(WORK_HOME)/post_route
POST_ROUTE_PARASITICS    ?= $(CORRELATION_RUN)/parasitics
POST_ROUTE_SCRIPT        ?=
POST_ROUTE_SDC           ?= $(SDC_FILE)
POST_ROUTE_PERIOD        ?= $(CORRELATION_PERIOD)
POST_ROUTE_SETUP_MARGIN  ?= 0.0
POST_ROUTE_HOLD_MARGIN   ?= $(HOLD_SLACK_MARGIN)
POST_ROUTE_REPAIR_DESIGN ?= 0
POST_ROUTE_SLEW_MARGIN   ?= 0
POST_ROUTE_CAP_MARGIN    ?= 0
POST_ROUTE_ROUTABILITY   ?= 0
POST_ROUTE_METAL_ONLY    ?= 0

# The stock flow's GDS merge, pointed at the stage's folder
POST_ROUTE_GDS = $(ORFS) do-gds RESULTS_DIR=$(abspath $(POST_ROUTE_OUTPUT)) \
                 OBJECTS_DIR=$(abspath $(POST_ROUTE_OUTPUT))/objects LOG_DIR=$(abspath $(POST_ROUTE_OUTPUT))/logs

# The parasitics must be sign-off's extraction of the input layout
post-route:
	@mkdir -p $(POST_ROUTE_OUTPUT)/logs
	@test -f $(POST_ROUTE_PARASITICS)/slow_1p08V_125C.spef -a -f $(POST_ROUTE_PARASITICS)/fast_1p32V_m40C.spef \
		|| { echo "No sign-off parasitics in $(POST_ROUTE_PARASITICS)"; exit 1; }
	$(call check_signoff_layout,$(POST_ROUTE_INPUT),$(POST_ROUTE_PARASITICS)/..)
	@start=$$(date +%s); \
	PCP_CLOCK_PERIOD=$(POST_ROUTE_PERIOD) POST_ROUTE_INPUT=$(POST_ROUTE_INPUT) POST_ROUTE_OUTPUT=$(POST_ROUTE_OUTPUT) \
	POST_ROUTE_PARASITICS=$(POST_ROUTE_PARASITICS) POST_ROUTE_SCRIPT=$(POST_ROUTE_SCRIPT) \
	POST_ROUTE_SDC=$(POST_ROUTE_SDC) POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN) POST_ROUTE_REPAIR_DESIGN=$(POST_ROUTE_REPAIR_DESIGN) \
	POST_ROUTE_SLEW_MARGIN=$(POST_ROUTE_SLEW_MARGIN) POST_ROUTE_CAP_MARGIN=$(POST_ROUTE_CAP_MARGIN) \
	POST_ROUTE_ROUTABILITY=$(POST_ROUTE_ROUTABILITY) \
	POST_ROUTE_METAL_ONLY=$(POST_ROUTE_METAL_ONLY) \
	EXTRACTION_RULES=$(CORRELATION_RULES) \
	$(RUN_LAYOUT) flow/post_route.tcl > $(POST_ROUTE_OUTPUT)/post_route.log 2>&1 \
		|| { tail -n 30 $(POST_ROUTE_OUTPUT)/post_route.log; exit 1; }; \
	grep -E "^Clock period|^Slack|^  (slow|fast) |^tns|FLW-097" $(POST_ROUTE_OUTPUT)/post_route.log; \
	echo "Post-route repair: $$(( $$(date +%s) - start )) s"
	$(POST_ROUTE_GDS) > $(POST_ROUTE_OUTPUT)/gds.log 2>&1 \
		|| { tail -n 20 $(POST_ROUTE_OUTPUT)/gds.log; exit 1; }
	@test -s $(POST_ROUTE_OUTPUT)/6_final.gds || { echo "No GDS in $(POST_ROUTE_OUTPUT)"; exit 1; }
	@echo "Post-route layout in $(POST_ROUTE_OUTPUT): 6_final.odb, .def, .v, .gds"
