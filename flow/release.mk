# ==============================================================================
# release.mk: every revision, its sign-off run and own checks
# ==============================================================================

# Follows flow/flow.mk, flow/checks.mk and eco/eco.mk, whose paths and
# targets it takes. A step whose target is missing fails.

RELEASE_CONFIG     = signoff/pcp.toml
RELEASE_OUT        = build/signoff/release
RELEASE_LOGS       = build/signoff/release-logs
# The placed netlist is proved against the RTL and the routed netlist against
# the placed one, so that the hand-off's netlist is linked to the RTL by
# proofs alone. Scan shift and the four-state reset check run on each
# revision's routed netlist, the one that the hand-off carries.
RELEASE_CHECKS     = check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final \
                     insertion-delay idle-power
# Each ECO revision's own checks run on its last round; its whole run is
# ECO_RELEASE_OUT of eco/eco.mk (build/signoff/release-REVISION)
ECO_RELEASE_CHECKS = eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck \
                     eco-equivalence-step eco-port-wires
# The compact derivative's layout, whole run and own checks (LAYOUT=compact)
COMPACT_RELEASE_CONFIG = signoff/pcp_compact.toml
COMPACT_RELEASE_OUT    = build/signoff/release-compact
COMPACT_RELEASE_CHECKS = check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final \
                         insertion-delay idle-power port-wires

.PHONY: signoff signoff-full signoff-eco

# ------------------------------------------------------------------------------
# Whole sign-off runs
# ------------------------------------------------------------------------------

# Only SIGNOFF PASS passes: OPEN still leaves pending items, and PARTIAL left
# checks out. Arguments: configuration, output folder, further options.
define run_signoff
	@mkdir -p $(dir $(2))
	@status=0; \
	signoff run $(1) --release -j $(NUM_CORES) $(3) --out $(2) > $(2).log 2>&1 || status=$$?; \
	verdict=$$(tail -n 1 $(2).log); \
	echo "$$verdict (exit $$status), log in $(2).log"; \
	case "$$status:$$verdict" in \
	"0:SIGNOFF PASS"*) ;; \
	*) grep -E "^(FAIL|ERROR|OPEN)" $(2).log | head -n 40; exit 1 ;; \
	esac
endef

# The base revision, on the layout of the default WORK_HOME
signoff-full:
	$(call run_signoff,$(RELEASE_CONFIG),$(RELEASE_OUT))

# An ECO revision (ECO_REVISION), on its last round, with the base's placed
# cells from the base's whole run
signoff-eco: eco-final eco-constraints
	@$(MAKE) --no-print-directory $(ECO_BASE_CELLS) ECO_BASE_REPORT=$(RELEASE_OUT)/report.json
	$(call run_signoff,$(ECO_CONFIG),$(ECO_RELEASE_OUT),-D base_placed_cells=$$(cat $(ECO_BASE_CELLS)))

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# Every step runs in a make of its own, with its log in RELEASE_LOGS. A
# revision's sign-off and checks run only once its layout is built, and the
# compact derivative's once the base's layout is built too, since its
# sign-off compares its pin order with the base's. The ECO
# revisions follow in the order of ECO_REVISIONS, each made from the one
# before it: its rounds run only once that one has passed its whole sign-off
# run, whose parasitics its first round reads (the base's for eco120, the 120
# MHz revision's for eco130). The summary lists every step, and any failure
# fails the target.
signoff:
	@mkdir -p $(RELEASE_LOGS)
	@passed=""; failed=""; skipped=""; \
	step() { \
		name=$$1; shift; \
		echo "== $$name: $$*"; \
		start=$$(date +%s); \
		if "$$@" > $(RELEASE_LOGS)/$$name.log 2>&1; then \
			passed="$$passed $$name"; \
			echo "   passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed="$$failed $$name"; \
			echo "   FAILED in $$(( $$(date +%s) - start )) s; last lines of $(RELEASE_LOGS)/$$name.log:"; \
			tail -n 15 $(RELEASE_LOGS)/$$name.log | sed 's/^/      /'; \
		fi; \
	}; \
	step layout $(MAKE) --no-print-directory gds final-def; \
	if [ -z "$$failed" ]; then \
		step signoff-full $(MAKE) --no-print-directory signoff-full; \
		for check in $(RELEASE_CHECKS); do \
			step $$check $(MAKE) --no-print-directory $$check SIGNOFF_FULL=$(RELEASE_OUT); \
		done; \
	else \
		skipped=" signoff-full $(RELEASE_CHECKS)"; \
	fi; \
	before=signoff-full; \
	for revision in $(ECO_REVISIONS); do \
		case " $$passed " in \
		*" $$before "*) step eco-$$revision $(MAKE) --no-print-directory eco ECO_REVISION=$$revision \
			ECO_BASE_RUN=$(RELEASE_OUT) ;; \
		*) skipped="$$skipped eco-$$revision" ;; \
		esac; \
		case " $$passed " in \
		*" eco-$$revision "*) \
			step signoff-$$revision $(MAKE) --no-print-directory signoff-eco ECO_REVISION=$$revision; \
			for check in $(ECO_RELEASE_CHECKS); do \
				step $$check-$$revision $(MAKE) --no-print-directory $$check ECO_REVISION=$$revision \
					ECO_SIGNOFF_RUN=build/signoff/release-$$revision; \
			done ;; \
		*) skipped="$$skipped signoff-$$revision $(addsuffix -$$revision,$(ECO_RELEASE_CHECKS))" ;; \
		esac; \
		before=signoff-$$revision; \
	done; \
	step layout-compact $(MAKE) --no-print-directory LAYOUT=compact gds final-def; \
	case " $$passed " in \
	*" layout "*" layout-compact "*) \
		step signoff-compact $(MAKE) --no-print-directory LAYOUT=compact signoff-full \
			RELEASE_CONFIG=$(COMPACT_RELEASE_CONFIG) RELEASE_OUT=$(COMPACT_RELEASE_OUT); \
		for check in $(COMPACT_RELEASE_CHECKS); do \
			step $$check-compact $(MAKE) --no-print-directory LAYOUT=compact $$check \
				SIGNOFF_FULL=$(COMPACT_RELEASE_OUT); \
		done ;; \
	*) skipped="$$skipped signoff-compact $(addsuffix -compact,$(COMPACT_RELEASE_CHECKS))" ;; \
	esac; \
	echo; \
	echo "Passed:$${passed:- none}"; \
	echo "Failed:$${failed:- none}"; \
	echo "Not run:$${skipped:- none}"; \
	if [ -n "$$failed$$skipped" ]; then echo "RELEASE FAILED"; exit 1; fi; \
	echo "RELEASE PASSED"
