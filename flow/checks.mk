# ==============================================================================
# checks.mk: targets that the sign-off command leaves to the project
# ==============================================================================

# Follows flow/flow.mk, whose paths it takes.

OPENROAD   ?= openroad
CHECKS_OUT ?= build/checks

# The whole sign-off run whose extracted parasitics the checks read
SIGNOFF_FULL ?= build/signoff/release
PARASITICS   ?= $(SIGNOFF_FULL)/parasitics

.PHONY: insertion-delay idle-power

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

INSERTION_LIMIT_NS ?= 3.0
INSERTION_OUT       = $(CHECKS_OUT)/insertion_delay
INSERTION_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
LIBS_typ_1p20V_25C   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# One timer session for each corner, all three at once
define insertion_session
CORNER=$(1) LIB_FILES="$(LIBS_$(1))" SPEF_FILE=$(PARASITICS)/$(1).spef \
SINK_FILE=$(INSERTION_OUT)/$(1).tsv LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
DEF_FILE=$(FLOW_RESULTS)/6_final.def SDC_FILE=$(FUNC_SDC) \
INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) \
$(OPENROAD) -exit -no_splash -threads 1 scripts/insertion_delay.tcl > $(INSERTION_OUT)/$(1).log 2>&1 & \
sessions="$$sessions $$!";
endef

# A corner passes only on its own PASS line and a clean exit, so a session
# that crashes or stops early fails the check.
insertion-delay:
	@mkdir -p $(INSERTION_OUT)
	@status=0; sessions=""; \
	$(foreach corner,$(INSERTION_CORNERS),$(call insertion_session,$(corner))) \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in $(INSERTION_CORNERS); do \
		log=$(INSERTION_OUT)/$$corner.log; \
		grep "^INSERTION DELAY $$corner " $$log || echo "INSERTION DELAY $$corner FAIL: no result in $$log"; \
		grep -q "^INSERTION DELAY $$corner PASS:" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "INSERTION DELAY PASSED"; else echo "INSERTION DELAY FAILED"; exit 1; fi

# ------------------------------------------------------------------------------
# Idle against full-load power
# ------------------------------------------------------------------------------

POWER_CONFIG ?= signoff/pcp.toml
POWER_JOBS   ?= 2
POWER_LOAD   ?= build/signoff/power-load
POWER_IDLE   ?= build/signoff/power-idle
IDLE_WINDOW   = -D window_from=idle_start_ns -D window_to=idle_end_ns
POWER_VARS   ?=

# Both windows of the workload run are measured at once, the full load with
# the configuration as it stands and the idle window by its two variables.
# The script judges the reports, so a run that fails leaves it without one.
idle-power:
	@mkdir -p $(dir $(POWER_LOAD))
	@rm -f $(POWER_LOAD)/report.json $(POWER_IDLE)/report.json
	@signoff run $(POWER_CONFIG) --only power -j $(POWER_JOBS) $(POWER_VARS) --out $(POWER_LOAD) \
		> $(POWER_LOAD).log 2>&1 & load=$$!; \
	signoff run $(POWER_CONFIG) --only power -j $(POWER_JOBS) $(POWER_VARS) $(IDLE_WINDOW) --out $(POWER_IDLE) \
		> $(POWER_IDLE).log 2>&1 & idle=$$!; \
	status=0; \
	wait $$load || { status=1; tail -n 5 $(POWER_LOAD).log; }; \
	wait $$idle || { status=1; tail -n 5 $(POWER_IDLE).log; }; \
	$(PYTHON) scripts/idle_power.py --load $(POWER_LOAD)/report.json --idle $(POWER_IDLE)/report.json \
		|| status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Port wires
# ------------------------------------------------------------------------------

# Every signal port's routed wire on the final layout against the rule of the
# 120 MHz revision's round 1 (eco/round1.tcl), which the derivatives meet
# with port buffers of their own (flow/port_buffers.tcl)
PORT_WIRES_OUT = $(CHECKS_OUT)/port_wires

.PHONY: port-wires

port-wires: $(FLOW_RESULTS)/6_final.odb
	@test -n "$(ECO_PORT_RULE)" || { echo "PORT WIRES FAILED: no port_wire_max_um in eco/round1.tcl"; exit 1; }
	@mkdir -p $(PORT_WIRES_OUT)
	$(call port_wire_listing,$<,$(PORT_WIRES_OUT)/final.tsv)
	$(PYTHON) scripts/port_wires.py limit --wires $(PORT_WIRES_OUT)/final.tsv --max-um $(ECO_PORT_RULE)

# ------------------------------------------------------------------------------
# Read capture of the cal1k derivative
# ------------------------------------------------------------------------------

# Each A_DOUT pin of the calibration macros drives the D input of its own
# capture register and nothing else, on the routed netlist
.PHONY: read-capture
read-capture: $(FLOW_RESULTS)/6_final.v
	$(PYTHON) scripts/check_read_capture.py $<

# The read captures of each bank and the worst register path on sign-off's
# parasitics, setup at the slow corner and hold at the fast one, for the
# run records
.PHONY: read-capture-timing
read-capture-timing: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS_OUT)
	@for spec in slow_1p08V_125C:max fast_1p32V_m40C:min; do \
		corner=$${spec%%:*}; check=$${spec##*:}; \
		test -s $(PARASITICS)/$$corner.spef || { echo "No $(PARASITICS)/$$corner.spef"; exit 1; }; \
		LIB_FILES="$(LIBS_slow_1p08V_125C)" ; \
		[ $$corner = fast_1p32V_m40C ] && LIB_FILES="$(LIBS_fast_1p32V_m40C)"; \
		LIB_FILES="$$LIB_FILES" ODB_FILE=$< SPEF_FILE=$(PARASITICS)/$$corner.spef SDC_FILE=$(FUNC_SDC) \
		CHECK=$$check $(RUN_LAYOUT) flow/report_read_capture.tcl > $(CHECKS_OUT)/read_capture_$$corner.txt 2>&1 \
			|| { tail -n 20 $(CHECKS_OUT)/read_capture_$$corner.txt; exit 1; }; \
		grep -c "slack (" $(CHECKS_OUT)/read_capture_$$corner.txt | grep -q "^[1-9]" \
			|| { echo "No path in $(CHECKS_OUT)/read_capture_$$corner.txt"; exit 1; }; \
		echo "$$corner ($$check): $$(grep 'slack (' $(CHECKS_OUT)/read_capture_$$corner.txt | awk '{print $$1}' | tr '\n' ' ')"; \
	done
