# ==============================================================================
# formal.mk: bounded proof of the cal1k store's host rule
# ==============================================================================

# sby and Yosys's own SystemVerilog reader, on pcp_top with the cal1k
# derivative's sources, whatever LAYOUT is. The proof is bounded: depth is
# in cycles of clk from the reset.
SBY ?= sby

HOST_RULE_PROOF_HOME ?= build/checks/host_rule_proof
HOST_RULE_DEPTH      ?= 120
HOST_RULE_PROOF_CUT  ?= 1'b0

.PHONY: host-rule-proof host-rule-proof-fault

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# A copy of the job in its own folder, with the sources' paths resolved and
# the depth set. Arguments: folder, file that stands for rtl/pcp_top.sv.
define host_rule_job
	rm -rf $(1) && mkdir -p $(1)
	cp tests/formal/cells.v tests/formal/host_rule.sv tests/formal/clock_gates.py $(1)/
	sed -e "s|^depth .*|depth $(HOST_RULE_DEPTH)|" \
	    -e "s|\.\./\.\./rtl/pcp_top.sv|$(abspath $(2))|" \
	    -e "s|\.\./\.\./|$(CURDIR)/|" tests/formal/host_rule.sby > $(1)/host_rule.sby
endef

# Runs the bounded task and sets status, seconds and verdict (PASS, FAIL,
# UNKNOWN, ERROR or TIMEOUT from sby's last line). Argument: folder.
define host_rule_bmc
	status=0; start=$$(date +%s); \
	( cd $(1) && $(SBY) -f host_rule.sby bmc ) > $(1)/bmc.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=.*/\1/p' $(1)/bmc.log | tail -n 1)
endef

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only PASS with exit 0 passes: no counterexample up to the depth. A
# counterexample, a time-out or an error fails.
host-rule-proof:
	@$(call host_rule_job,$(HOST_RULE_PROOF_HOME)/proof,rtl/pcp_top.sv)
	@$(call host_rule_bmc,$(HOST_RULE_PROOF_HOME)/proof); \
	if [ $$status -ne 0 ] || [ "$$verdict" != PASS ]; then \
		echo "HOST RULE PROOF FAILED: sby exit $$status, verdict '$$verdict' after $$seconds s; last lines of $(HOST_RULE_PROOF_HOME)/proof/bmc.log:"; \
		tail -n 20 $(HOST_RULE_PROOF_HOME)/proof/bmc.log | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "HOST RULE PROOF PASSED: no counterexample to depth $(HOST_RULE_DEPTH) in $$seconds s"

# ------------------------------------------------------------------------------
# Faulty copy
# ------------------------------------------------------------------------------

# The same proof on a copy of pcp_top whose busy flag to the register bank is
# cut (HOST_RULE_PROOF_CUT gives what it becomes) must end with a
# counterexample. This target passes only then.
HOST_RULE_PROOF_FAULT = $(HOST_RULE_PROOF_HOME)/fault

host-rule-proof-fault:
	@$(call host_rule_job,$(HOST_RULE_PROOF_FAULT),$(HOST_RULE_PROOF_FAULT)/pcp_top.sv)
	@sed "s/^\(  assign pipeline_busy = \).*;/\1$(HOST_RULE_PROOF_CUT);/" rtl/pcp_top.sv > $(HOST_RULE_PROOF_FAULT)/pcp_top.sv
	@grep -q "^  assign pipeline_busy = $(HOST_RULE_PROOF_CUT);" $(HOST_RULE_PROOF_FAULT)/pcp_top.sv \
		|| { echo "FAULT NOT PLANTED: no busy flag line in rtl/pcp_top.sv"; exit 1; }
	@$(call host_rule_bmc,$(HOST_RULE_PROOF_FAULT)); \
	if [ "$$verdict" != FAIL ] || ! grep -q "Assert failed in host_rule\|failed assertion" $(HOST_RULE_PROOF_FAULT)/bmc.log; then \
		echo "FAULT NOT FOUND: the proof of the copy ended with sby exit $$status, verdict '$$verdict' after $$seconds s"; \
		tail -n 20 $(HOST_RULE_PROOF_FAULT)/bmc.log | sed 's/^/    /'; \
		exit 1; \
	fi; \
	echo "FAULT FOUND: counterexample after $$seconds s, $$(grep -o 'failed assertion.*' $(HOST_RULE_PROOF_FAULT)/bmc.log | head -n 1)"
