# ==============================================================================
# release.mk: layout, whole sign-off run and the project's own checks
# ==============================================================================

# Follows flow/flow.mk, whose paths it takes. The steps' targets come from the
# Makefile and its other includes; a step whose target is missing fails.

RELEASE_CONFIG = signoff/pcp.toml
RELEASE_OUT    = build/signoff/release
RELEASE_LOGS   = build/signoff/release-logs
RELEASE_CHECKS = check-floorplan scan-shift xcheck insertion-delay idle-power

.PHONY: signoff signoff-full

# ------------------------------------------------------------------------------
# Whole sign-off run
# ------------------------------------------------------------------------------

# The configuration reads the layout of the default WORK_HOME. Only SIGNOFF
# PASS passes: OPEN still leaves pending items, and PARTIAL left checks out.
signoff-full:
	@mkdir -p $(dir $(RELEASE_OUT))
	@status=0; \
	signoff run $(RELEASE_CONFIG) -j $(NUM_CORES) --out $(RELEASE_OUT) > $(RELEASE_OUT).log 2>&1 || status=$$?; \
	verdict=$$(tail -n 1 $(RELEASE_OUT).log); \
	echo "$$verdict (exit $$status), log in $(RELEASE_OUT).log"; \
	case "$$status:$$verdict" in \
	"0:SIGNOFF PASS"*) ;; \
	*) grep -E "^(FAIL|ERROR|OPEN)" $(RELEASE_OUT).log | head -n 40; exit 1 ;; \
	esac

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# Every step runs in a make of its own, with its log in RELEASE_LOGS. The
# checks read the layout and the sign-off run's parasitics, so none of them
# runs once the layout has failed; after that each runs whatever the others
# gave. The summary lists every step, and any failure fails the target.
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
	echo; \
	echo "Passed:$${passed:- none}"; \
	echo "Failed:$${failed:- none}"; \
	echo "Not run:$${skipped:- none}"; \
	if [ -n "$$failed$$skipped" ]; then echo "RELEASE FAILED"; exit 1; fi; \
	echo "RELEASE PASSED"
