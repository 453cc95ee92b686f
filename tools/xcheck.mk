# ==============================================================================
# xcheck.mk: Poppy runs of the reset check, unit tests and benches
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

# ------------------------------------------------------------------------------
# Bad-pixel flag of the eco120b revision
# ------------------------------------------------------------------------------

# The directed test runs on the revision's file list unless BAD_FLAG_FILES
# names another (the base's list must fail it, a mutated copy is run alike).
# bench-run runs the top-level testbench once on BENCH_FILES with BENCH_ARGS.
# Both take one simulator thread, so that mutant runs can go side by side.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

REVISION_DESIGN  = rtl/eco120b/design.json
BAD_FLAG_HOME   ?= build/checks/bad_flag
BAD_FLAG_BENCH   = tests/bad_flag_tb.sv
BAD_FLAG_FILES  ?= $(call design_files,$(REVISION_DESIGN))
BAD_FLAG_SEED   ?= 1
BAD_FLAG_MODELS  = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SIM_THREADS     ?= 1

BENCH_TOP    = pcp_tb
BENCH_FILES ?= $(BAD_FLAG_FILES)
BENCH_ARGS  ?= +test=workload +period_ns=8.333
BENCH_LOG   ?= $(BAD_FLAG_HOME)/bench_run.log

.PHONY: bad-flag-test bench-run

# Only exit 0 with a closing BENCH PASS and no BENCH FAIL passes. Arguments:
# label, log, design files, bench file, bench top, plusargs.
define RUN_BENCH
	@mkdir -p $(dir $(2))
	@for file in $(BAD_FLAG_MODELS) $(3) $(4); do \
		test -f $$file || { echo "$(1) FAILED: no file $$file"; exit 1; }; \
	done
	@status=0; start=$$(date +%s); \
	$(POPPY_EXE) sim -DFUNCTIONAL -nospecify --threads $(SIM_THREADS) $(BAD_FLAG_MODELS) $(3) $(4) \
		--top $(5) --seed 1 $(6) > $(2) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(2) || \
	   [ "$$(grep '^BENCH ' $(2) | tail -n 1)" != "BENCH PASS" ]; then \
		echo "$(1) FAILED: simulator exit $$status after $$seconds s"; \
		grep "^BENCH " $(2) || echo "No verdict line in $(2)"; \
		exit 1; \
	fi; \
	echo "$(1) PASSED in $$seconds s"
endef

bad-flag-test:
	$(call RUN_BENCH,BAD FLAG TEST,$(BAD_FLAG_HOME)/bad_flag_test.log,$(BAD_FLAG_FILES),$(BAD_FLAG_BENCH),bad_flag_tb,+seed=$(BAD_FLAG_SEED))

bench-run:
	$(call RUN_BENCH,BENCH RUN $(BENCH_ARGS),$(BENCH_LOG),$(BENCH_FILES),tb/pcp_tb.sv,$(BENCH_TOP),$(BENCH_ARGS))

# STATUS.BAD of the eco120m revision, on its file list unless BAD_STATUS_FILES
# names another (eco120b's list, where bit 12 reads 0, must fail it)
BAD_STATUS_HOME  ?= build/checks/bad_status
BAD_STATUS_BENCH  = tests/bad_status_tb.sv
BAD_STATUS_FILES ?= $(call design_files,rtl/eco120m/design.json)
BAD_STATUS_SEED  ?= 1

.PHONY: bad-status-test bad-status-test-fault

bad-status-test:
	$(call RUN_BENCH,BAD STATUS TEST,$(BAD_STATUS_HOME)/bad_status_test.log,$(BAD_STATUS_FILES),$(BAD_STATUS_BENCH),bad_status_tb,+seed=$(BAD_STATUS_SEED))

# The same test on eco120b's RTL, which has no STATUS.BAD: passes only if the
# test fails there
bad-status-test-fault:
	@status=0; $(MAKE) --no-print-directory bad-status-test BAD_STATUS_HOME=$(BAD_STATUS_HOME)/eco120b \
		BAD_STATUS_FILES="$(call design_files,rtl/eco120b/design.json)" || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAULT NOT FOUND: the STATUS.BAD test passed on eco120b's RTL"; exit 1; fi; \
	echo "FAULT FOUND: the STATUS.BAD test failed on eco120b's RTL, as it must"

# ------------------------------------------------------------------------------
# Host rule of the cal1k derivative
# ------------------------------------------------------------------------------

# The whole cal1k design, whatever LAYOUT is, with host accesses brought to
# the edge of the busy flag after short and full views. A faulty copy is run
# by giving its file list in HOST_RULE_RTL.
HOST_RULE_HOME  ?= build/checks/cal1k
HOST_RULE_BENCH  = tests/host_rule_tb.sv
HOST_RULE_RTL   ?= $(sort $(filter-out rtl/pcp_cal.sv rtl/pcp_sram_512x64.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/cal1k/*.sv))
HOST_RULE_MODELS = $(STORE_MODELS) $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# Arguments: log file, design files
define RUN_HOST_RULE_TEST
	@mkdir -p $(dir $(1))
	@for file in $(HOST_RULE_MODELS) $(2) $(HOST_RULE_BENCH); do \
		test -f $$file || { echo "HOST RULE TEST FAILED: no file $$file"; exit 1; }; \
	done
	@status=0; start=$$(date +%s); \
	$(POPPY_EXE) sim -DFUNCTIONAL -nospecify $(HOST_RULE_MODELS) $(2) $(HOST_RULE_BENCH) \
		--top host_rule_tb --seed 1 > $(1) 2>&1 || status=$$?; \
	echo "simulator exit $$status after $$(( $$(date +%s) - start )) s" >> $(1)
endef

.PHONY: host-rule-test host-rule-test-fault

host-rule-test:
	$(call RUN_HOST_RULE_TEST,$(HOST_RULE_HOME)/host_rule_test.log,$(HOST_RULE_RTL))
	@log=$(HOST_RULE_HOME)/host_rule_test.log; \
	if ! grep -q "^simulator exit 0 " $$log || ! grep -q "^HOST RULE TEST PASSED" $$log; then \
		echo "HOST RULE TEST FAILED: $$(tail -n 1 $$log)"; \
		grep "^HOST RULE TEST" $$log || echo "No verdict line in $$log"; \
		echo "First lines of $$log:"; \
		head -n 20 $$log | sed 's/^/    /'; \
		exit 1; \
	fi; \
	grep "view, shift\|^Closest" $$log; \
	echo "$$(grep '^HOST RULE TEST PASSED' $$log), $$(tail -n 1 $$log)"

# The same test on a copy of pcp_top whose busy flag to the register bank is
# cut (HOST_RULE_CUT gives what it becomes) must fail on the rule itself.
# This target passes only then.
HOST_RULE_CUT ?= 1'b0
HOST_RULE_FAULT_TOP = $(HOST_RULE_HOME)/host_rule_fault/pcp_top.sv

host-rule-test-fault:
	@mkdir -p $(dir $(HOST_RULE_FAULT_TOP))
	@sed "s/^\(  assign pipeline_busy = \).*;/\1$(HOST_RULE_CUT);/" rtl/pcp_top.sv > $(HOST_RULE_FAULT_TOP)
	@grep -q "^  assign pipeline_busy = $(HOST_RULE_CUT);" $(HOST_RULE_FAULT_TOP) \
		|| { echo "FAULT NOT PLANTED: no busy flag line in rtl/pcp_top.sv"; exit 1; }
	$(call RUN_HOST_RULE_TEST,$(HOST_RULE_HOME)/host_rule_fault/host_rule_test.log,$(filter-out rtl/pcp_top.sv,$(HOST_RULE_RTL)) $(HOST_RULE_FAULT_TOP))
	@log=$(HOST_RULE_HOME)/host_rule_fault/host_rule_test.log; \
	if grep -q "^simulator exit 0 " $$log || ! grep -q "pipeline read at cycle" $$log; then \
		echo "FAULT NOT FOUND: $$(tail -n 1 $$log), $$(grep -c 'pipeline read at cycle' $$log) rule failures"; \
		exit 1; \
	fi; \
	echo "FAULT FOUND: $$(grep -m 1 -o 'pipeline read at cycle.*' $$log); $$(grep -o 'HOST RULE TEST FAILED.*' $$log), $$(tail -n 1 $$log)"
