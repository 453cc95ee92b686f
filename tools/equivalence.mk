# ==============================================================================
# equivalence.mk: eqcheck proof of the placed netlist
# ==============================================================================

# Follows flow/flow.mk, whose paths it takes.

EQCHECK_EXE ?= eqcheck

# The last database of the flow that CI runs
PLACED_DATABASE    = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_NETLIST     = $(PLACED_DATABASE:.odb=.v)

EQUIVALENCE_HOME   = $(WORK_HOME)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_HOME)/inputs
SYNTH_HINTS        = $(dir $(SYNTH_NETLIST_FILES))hints
SCAN_OUTPUTS       = scan_out

.PHONY: equivalence

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------

# The netlist of the database after scan stitching, and the copy that is
# compared, without the scan outputs
$(PLACED_NETLIST) $(EQUIVALENCE_INPUTS)/placed.v &: $(PLACED_DATABASE) flow/write_netlist.tcl
	@mkdir -p $(EQUIVALENCE_INPUTS)
	ODB_FILE=$< NETLIST_FILE=$(PLACED_NETLIST) COMPARED_NETLIST_FILE=$(EQUIVALENCE_INPUTS)/placed.v \
		REMOVED_PORTS="$(SCAN_OUTPUTS)*" $(RUN_LAYOUT) flow/write_netlist.tcl \
		> $(EQUIVALENCE_HOME)/write_netlist.log 2>&1 \
		|| { rm -f $(PLACED_NETLIST) $(EQUIVALENCE_INPUTS)/placed.v; \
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
		echo "EQUIVALENCE FAILED: eqcheck exit $$status on $(PLACED_NETLIST); last lines of $$PWD/eqcheck.out:"; \
		tail -n 25 eqcheck.out | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "EQUIVALENCE PASSED: $(PLACED_NETLIST) against the RTL of $(DESIGN_NAME)"
