# ==============================================================================
# xcheck.mk: Poppy runs of the reset check and the store test
# ==============================================================================

# Follows flow/flow.mk, whose paths and macro list it takes.

POPPY_EXE ?= poppy

XCHECK_HOME    = build/checks/xcheck
XCHECK_BENCH   = tests/xcheck_tb.sv
XCHECK_RTL    ?= $(VERILOG_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST_FILES)

CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_MODELS  = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
                 $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(foreach macro,$(SRAM_MACROS),$(SRAM_MODEL_DIR)/$(macro).v)

.PHONY: xcheck xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# The RTL instantiates the kit's clock gate and both SRAM macros, so the kit's
# models are read in either case, without their timing. Only exit 0 together
# with the bench's closing line passes. Arguments: run name, design files.
define RUN_XCHECK
	@mkdir -p $(XCHECK_HOME)
	@for file in $(XCHECK_MODELS) $(2) $(XCHECK_BENCH); do \
		test -f $$file || { echo "XCHECK FAILED on $(1): no file $$file"; exit 1; }; \
	done
	@status=0; start=$$(date +%s); \
	$(POPPY_EXE) sim -DFUNCTIONAL -nospecify $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) \
		--top xcheck_tb --seed 1 > $(XCHECK_HOME)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q "^No unknown control output" $(XCHECK_HOME)/$(1).log; then \
		echo "XCHECK FAILED on $(1): simulator exit $$status after $$seconds s; first lines of $(XCHECK_HOME)/$(1).log:"; \
		head -n 30 $(XCHECK_HOME)/$(1).log | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "XCHECK PASSED on $(1) in $$seconds s: $$(grep '^No unknown control output' $(XCHECK_HOME)/$(1).log)"
endef

xcheck-rtl:
	$(call RUN_XCHECK,rtl,$(XCHECK_RTL))

xcheck-netlist: $(XCHECK_NETLIST)
	$(call RUN_XCHECK,netlist,$(XCHECK_NETLIST))

# ------------------------------------------------------------------------------
# Calibration store of the cal1k derivative
# ------------------------------------------------------------------------------

# The store alone against the bench's memory model, whatever LAYOUT is. A
# mutated copy of the store is run by giving its file in STORE_RTL.
STORE_TEST_HOME ?= build/checks/cal1k
STORE_BENCH      = tests/cal1k_store_tb.sv
STORE_RTL       ?= rtl/cal1k/pcp_cal.sv rtl/cal1k/pcp_sram_1024x64.sv rtl/pcp_clock_gate.sv
STORE_SEED      ?= 1
STORE_MODELS     = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: store-test

store-test:
	@mkdir -p $(STORE_TEST_HOME)
	@for file in $(STORE_MODELS) $(STORE_RTL) $(STORE_BENCH); do \
		test -f $$file || { echo "STORE TEST FAILED: no file $$file"; exit 1; }; \
	done
	@status=0; start=$$(date +%s); log=$(STORE_TEST_HOME)/store_test.log; \
	$(POPPY_EXE) sim -DFUNCTIONAL -nospecify $(STORE_MODELS) $(STORE_RTL) $(STORE_BENCH) \
		--top cal1k_store_tb --seed $(STORE_SEED) > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q "^STORE TEST PASSED" $$log; then \
		echo "STORE TEST FAILED: simulator exit $$status after $$seconds s"; \
		grep "^STORE TEST" $$log || echo "No verdict line in $$log"; \
		echo "First lines of $$log:"; \
		head -n 20 $$log | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "STORE TEST PASSED in $$seconds s: $$(grep '^Checked ' $$log)"
