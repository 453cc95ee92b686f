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
include flow/checks.mk
include flow/release.mk
include flow/post_route.mk
include eco/eco.mk

# Scan shift through every chain of the stitched netlist
.PHONY: scan-shift
scan-shift: $(PLACED_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(PLACED_NETLIST)
