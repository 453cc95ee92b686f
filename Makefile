# ----------------------------------------------------------------------------
# Makefile  --  Langeland-PCP build, checks and hand-off views
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: all ci cases check-cases model-check

all: place

# Integration run
ci:
	scripts/ci.sh

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-check:
	$(PYTHON) model/pcp_model.py --self-test

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include flow/signoff.mk
include tools/xcheck.mk
include tests/formal/formal.mk
include flow/checks.mk
include flow/release.mk
include flow/post_route.mk
include eco/eco.mk
include flow/handoff.mk

# Scan shift through every chain of the stitched netlist
.PHONY: scan-shift scan-shift-final xcheck-final
scan-shift: $(PLACED_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(PLACED_NETLIST)

# The same, and the four-state reset check, on the routed netlist that the
# hand-off carries (flow/release.mk runs both on each revision)
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v

scan-shift-final: $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --out $(CHECKS_OUT)/scan_shift_final

xcheck-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory xcheck-rtl xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST) \
		XCHECK_HOME=$(CHECKS_OUT)/xcheck_final
