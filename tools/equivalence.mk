# ==============================================================================
# equivalence.mk: eqcheck proofs of the placed and routed netlists
# ==============================================================================

# Follows flow/flow.mk, whose paths it takes.

EQCHECK_EXE ?= eqcheck

# The last database of the flow that CI runs
PLACED_DATABASE    = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_NETLIST     = $(PLACED_DATABASE:.odb=.v)

# The database whose netlist is proved: the placed one, or another such as
# EQUIVALENCE_DATABASE=build/pcp/post_route/6_final.odb, which is proved in a
# folder beside it
EQUIVALENCE_DATABASE ?= $(PLACED_DATABASE)
ifeq ($(EQUIVALENCE_DATABASE),$(PLACED_DATABASE))
EQUIVALENCE_HOME     = $(WORK_HOME)/equivalence
EQUIVALENCE_NETLIST  = $(PLACED_NETLIST)
else
EQUIVALENCE_HOME     = $(dir $(EQUIVALENCE_DATABASE))equivalence
EQUIVALENCE_NETLIST  = $(EQUIVALENCE_HOME)/netlist.v
endif

EQUIVALENCE_INPUTS = $(EQUIVALENCE_HOME)/inputs
SYNTH_HINTS        = $(dir $(SYNTH_NETLIST_FILES))hints
SCAN_OUTPUTS       = scan_out

.PHONY: equivalence

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------

# The netlist of the database after scan stitching, and the copy that is
# compared, without the scan outputs
$(EQUIVALENCE_NETLIST) $(EQUIVALENCE_INPUTS)/placed.v &: $(EQUIVALENCE_DATABASE) flow/write_netlist.tcl
	@mkdir -p $(EQUIVALENCE_INPUTS)
	ODB_FILE=$< NETLIST_FILE=$(EQUIVALENCE_NETLIST) COMPARED_NETLIST_FILE=$(EQUIVALENCE_INPUTS)/placed.v \
		REMOVED_PORTS="$(SCAN_OUTPUTS)*" $(RUN_LAYOUT) flow/write_netlist.tcl \
		> $(EQUIVALENCE_HOME)/write_netlist.log 2>&1 \
		|| { rm -f $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_INPUTS)/placed.v; \
		     tail -n 20 $(EQUIVALENCE_HOME)/write_netlist.log; exit 1; }

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# Word-level RTL with the macros and the instantiated clock gates as cells
$(EQUIVALENCE_INPUTS)/reference.v: $(VERILOG_FILES) $(SLOW_LIB_FILES) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) --threads $(NUM_CORES) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
		--remove-port $(SCAN_OUTPUTS) --findings $(EQUIVALENCE_HOME)/reference.findings \
		-o $@ $(VERILOG_FILES) > $(EQUIVALENCE_HOME)/reference.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(EQUIVALENCE_HOME)/reference.log; exit 1; }
	@test -s $@ -a -f $@.boxes || { echo "No reference was written."; exit 1; }

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, which build/ may be, so
# every path in the job is resolved
$(EQUIVALENCE_HOME)/job.yaml: tools/equivalence.yaml tools/equivalence.mk $(SYNTH_NETLIST_FILES)
	@mkdir -p $(@D)
	test -f $(SYNTH_HINTS)/hints.lec
	libraries=$$(realpath $(SLOW_LIB_FILES) | sed "s/.*/'&'/" | paste -sd, -) && \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" \
	    -e "s|@LIBERTY_FILES@|$$libraries|" \
	    -e "s|@HINTS@|$$(realpath $(SYNTH_HINTS))|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" $< > $@

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 passes. A difference ends as 1, and a proof that the budget cut
# short as 2, which is no answer and fails as well.
equivalence: $(EQUIVALENCE_HOME)/job.yaml $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/placed.v
	@cd "$$(realpath $(EQUIVALENCE_HOME))" || exit 1; \
	rm -f eqcheck.out eqcheck.log report.json; \
	status=0; \
	$(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	sed -n 's/.*\[eqcheck\] Verdict: //p' eqcheck.out; \
	if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
		echo "EQUIVALENCE FAILED: eqcheck exit $$status on $(EQUIVALENCE_DATABASE); last lines of $$PWD/eqcheck.out:"; \
		tail -n 25 eqcheck.out | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "EQUIVALENCE PASSED: netlist of $(EQUIVALENCE_DATABASE) against the RTL of $(DESIGN_NAME)"

# ------------------------------------------------------------------------------
# Netlist against the one it was made from
# ------------------------------------------------------------------------------

# A later database adds, resizes and restructures cells, and its netlist is
# proved against the netlist of the database that it was made from, register
# by register and with the scan inputs free. The routed netlists hold the
# restructuring of the layout's timing repair, on which the proof against the
# RTL runs out of its budget.
#
# Arguments: database before, database after, folder of the proof. Both
# netlists are written afresh, so that no earlier one is compared. Only exit 0
# passes: a difference ends as 1, and a proof that the budget cut short as 2.
EQUIVALENCE_WALL = 600

define step_proof
	mkdir -p $(3)/inputs && rm -f $(3)/inputs/before.v $(3)/inputs/after.v || exit 1; \
	ODB_FILE=$(1) NETLIST_FILE=$(3)/inputs/before.v $(RUN_LAYOUT) flow/write_netlist.tcl > $(3)/before.log 2>&1 \
		|| { tail -n 20 $(3)/before.log; exit 1; }; \
	ODB_FILE=$(2) NETLIST_FILE=$(3)/inputs/after.v $(RUN_LAYOUT) flow/write_netlist.tcl > $(3)/after.log 2>&1 \
		|| { tail -n 20 $(3)/after.log; exit 1; }; \
	libraries=$$(realpath $(SLOW_LIB_FILES) | sed 's/^/--lib /'); \
	cd "$$(realpath $(3))" || exit 1; \
	rm -f eqcheck.out eqcheck.log report.json; \
	status=0; \
	$(EQCHECK_EXE) inputs/before.v inputs/after.v --top $(DESIGN_NAME) $$libraries --paired \
		--clock clk --clock s_axi_aclk --threads $(NUM_CORES) --wall $(EQUIVALENCE_WALL) \
		--report report.json --log eqcheck.log > eqcheck.out 2>&1 || status=$$?; \
	sed -n 's/.*\[eqcheck\] Verdict: //p' eqcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log; then \
		echo "EQUIVALENCE FAILED: eqcheck exit $$status on $(2); last lines of $$PWD/eqcheck.out:"; \
		tail -n 25 eqcheck.out | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "EQUIVALENCE PASSED: netlist of $(2) against that of $(1)"
endef

# A post-route round against the database that it read
EQUIVALENCE_BEFORE ?= $(FLOW_RESULTS)/6_final.odb
EQUIVALENCE_AFTER  ?= $(WORK_HOME)/post_route/6_final.odb
EQUIVALENCE_STEP    = $(dir $(EQUIVALENCE_AFTER))equivalence_step

# A layout's routed netlist against its placed netlist, which the proof above
# links to the RTL. Between the two lie the clock tree, hold and port buffers,
# antenna diodes, fill and the timing repair of every stage. Each layout
# proves in a folder of its own.
EQUIVALENCE_ROUTED = $(WORK_HOME)/equivalence_routed

.PHONY: equivalence-step equivalence-routed

equivalence-step: $(EQUIVALENCE_BEFORE) $(EQUIVALENCE_AFTER) flow/write_netlist.tcl
	@$(call step_proof,$(EQUIVALENCE_BEFORE),$(EQUIVALENCE_AFTER),$(EQUIVALENCE_STEP))

equivalence-routed: $(PLACED_DATABASE) $(FLOW_RESULTS)/6_final.odb flow/write_netlist.tcl
	@$(call step_proof,$(PLACED_DATABASE),$(FLOW_RESULTS)/6_final.odb,$(EQUIVALENCE_ROUTED))

# ------------------------------------------------------------------------------
# Routed proof on a faulty copy
# ------------------------------------------------------------------------------

# The routed proof must fail on a copy of the routed database in which one
# cell has another function, and fail with a difference rather than a missing
# file or a time-out. This target passes only then. The cell is the first
# FAULT_FROM by name among those that match FAULT_NAMES (FAULT_NAMES='remap*'
# takes one that the timing repair made).
EQUIVALENCE_FAULT = $(WORK_HOME)/equivalence_fault
FAULT_FROM       ?= sg13g2_nand2_1
FAULT_TO         ?= sg13g2_nor2_1
FAULT_NAMES      ?= *

.PHONY: equivalence-routed-fault

equivalence-routed-fault: $(PLACED_DATABASE) $(FLOW_RESULTS)/6_final.odb flow/write_netlist.tcl flow/change_cell.tcl
	@mkdir -p $(EQUIVALENCE_FAULT)
	@rm -f $(EQUIVALENCE_FAULT)/6_final.odb
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb CHANGED_ODB_FILE=$(EQUIVALENCE_FAULT)/6_final.odb \
		FROM_MASTER=$(FAULT_FROM) TO_MASTER=$(FAULT_TO) INSTANCE_PATTERN='$(FAULT_NAMES)' \
		$(RUN_LAYOUT) flow/change_cell.tcl > $(EQUIVALENCE_FAULT)/change_cell.log 2>&1 \
		|| { tail -n 20 $(EQUIVALENCE_FAULT)/change_cell.log; exit 1; }
	@grep -h "Changed " $(EQUIVALENCE_FAULT)/change_cell.log
	@status=0; \
	( $(call step_proof,$(PLACED_DATABASE),$(EQUIVALENCE_FAULT)/6_final.odb,$(EQUIVALENCE_FAULT)/proof) ) \
		|| status=$$?; \
	log=$(EQUIVALENCE_FAULT)/proof/eqcheck.log; \
	if [ $$status -eq 0 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$log; then \
		echo "FAULT NOT FOUND: the routed proof of the faulty copy ended with exit $$status"; \
		exit 1; \
	fi; \
	echo "FAULT FOUND: the routed proof failed on the faulty copy, as it must"
