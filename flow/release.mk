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
# The functional ECO's checks (eco/eco.mk) and the directed test of its flag;
# the spare-cell revision's and the metal-only revision's own checks, with the
# directed test of STATUS.BAD and its failing run on eco120b's RTL
ECO_RELEASE_CHECKS_eco120b = $(ECO_CHECK_LIST_eco120b) bad-flag-test
ECO_RELEASE_CHECKS_eco120s = $(ECO_CHECK_LIST_eco120s)
ECO_RELEASE_CHECKS_eco120m = $(ECO_CHECK_LIST_eco120m) bad-status-test bad-status-test-fault
# Each derivative's layout (LAYOUT=NAME), whole run and own checks
DERIVATIVES               = compact cal1k
DERIVATIVE_CONFIG_compact = signoff/pcp_compact.toml
DERIVATIVE_CONFIG_cal1k   = signoff/pcp_cal1k.toml
DERIVATIVE_OUT_compact    = build/signoff/release-compact
DERIVATIVE_OUT_cal1k      = build/signoff/release-cal1k
DERIVATIVE_CHECKS         = check-floorplan equivalence equivalence-routed scan-shift-final xcheck-final \
                            insertion-delay idle-power port-wires
# The cal1k derivative's store has a unit testbench of its own, and its read
# data must reach their capture registers straight from the macro pins
DERIVATIVE_EXTRA_cal1k    = store-test read-capture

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
# A functional ECO's synthesized netlist is made here by name, since this file
# is read before eco/eco.mk defines its path.
signoff-eco: eco-final eco-constraints
	@$(MAKE) --no-print-directory eco-synth
	@$(MAKE) --no-print-directory $(ECO_BASE_CELLS) ECO_BASE_REPORT=$(RELEASE_OUT)/report.json
	$(call run_signoff,$(ECO_CONFIG),$(ECO_RELEASE_OUT),-D $(ECO_CELLS_VAR)=$$(cat $(ECO_BASE_CELLS)))

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# Each ECO revision's step before it (the whole run of the revision that it is
# made from, ECO_FROM of eco/eco.mk) and its checks, as a shell case
CLOSE := )
eco_release_case = $(foreach revision,$(ECO_REVISIONS),$(revision)$(CLOSE) \
	before=$(if $(filter base,$(ECO_FROM_$(revision))),signoff-full,signoff-$(ECO_FROM_$(revision))); \
	checks="$(or $(ECO_RELEASE_CHECKS_$(revision)),$(ECO_RELEASE_CHECKS))";;)

# A derivative's steps in the shell of the release target, after the ECO
# revisions. Argument: the derivative's layout name.
define release_derivative
step layout-$(1) $(MAKE) --no-print-directory LAYOUT=$(1) gds final-def; \
case " $$passed " in \
*" layout "*" layout-$(1) "*) \
	step signoff-$(1) $(MAKE) --no-print-directory LAYOUT=$(1) signoff-full \
		RELEASE_CONFIG=$(DERIVATIVE_CONFIG_$(1)) RELEASE_OUT=$(DERIVATIVE_OUT_$(1)); \
	for check in $(DERIVATIVE_CHECKS) $(DERIVATIVE_EXTRA_$(1)); do \
		step $$check-$(1) $(MAKE) --no-print-directory LAYOUT=$(1) $$check \
			SIGNOFF_FULL=$(DERIVATIVE_OUT_$(1)); \
	done ;; \
*) skipped="$$skipped signoff-$(1) $(addsuffix -$(1),$(DERIVATIVE_CHECKS) $(DERIVATIVE_EXTRA_$(1)))" ;; \
esac;
endef

# Every step runs in a make of its own, with its log in RELEASE_LOGS. A
# revision's sign-off and checks run only once its layout is built. The ECO
# revisions follow in the order of ECO_REVISIONS: a revision's rounds run only
# once the revision that it is made from has passed its whole sign-off run,
# whose parasitics its first round reads (the base's for eco120, the 120 MHz
# revision's for eco130 and eco120b, eco120b's for eco120s and eco120s's for
# eco120m). The derivatives come last, in the order of
# DERIVATIVES, and each is signed off only once the base's layout is built
# too, since its sign-off compares its pin order with the base's. The summary
# lists every step, and any failure fails the target.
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
	for revision in $(ECO_REVISIONS); do \
		case $$revision in $(eco_release_case) esac; \
		case " $$passed " in \
		*" $$before "*) step eco-$$revision $(MAKE) --no-print-directory eco ECO_REVISION=$$revision \
			ECO_BASE_RUN=$(RELEASE_OUT) ;; \
		*) skipped="$$skipped eco-$$revision" ;; \
		esac; \
		case " $$passed " in \
		*" eco-$$revision "*) \
			step signoff-$$revision $(MAKE) --no-print-directory signoff-eco ECO_REVISION=$$revision; \
			for check in $$checks; do \
				step $$check-$$revision $(MAKE) --no-print-directory $$check ECO_REVISION=$$revision \
					ECO_SIGNOFF_RUN=build/signoff/release-$$revision; \
			done ;; \
		*) skipped="$$skipped signoff-$$revision $$(for check in $$checks; do echo $$check-$$revision; done)" ;; \
		esac; \
	done; \
	$(foreach derivative,$(DERIVATIVES),$(call release_derivative,$(derivative))) \
	echo; \
	echo "Passed:$${passed:- none}"; \
	echo "Failed:$${failed:- none}"; \
	echo "Not run:$${skipped:- none}"; \
	if [ -n "$$failed$$skipped" ]; then echo "RELEASE FAILED"; exit 1; fi; \
	echo "RELEASE PASSED"
