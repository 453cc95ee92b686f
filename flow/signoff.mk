# ==============================================================================
# signoff.mk: early sign-off run on the placed design
# ==============================================================================

# Follows flow/flow.mk, whose paths it takes.

SIGNOFF_CONFIG ?= signoff/pcp.toml
EARLY_DEF      = $(FLOW_RESULTS)/3_3_place_gp.def
EARLY_OUT      ?= build/signoff/early

.PHONY: early

# The early run's best verdict is SIGNOFF PARTIAL. Any other last line, or an
# exit other than 0, fails the target.
early: $(EARLY_DEF)
	@mkdir -p $(dir $(EARLY_OUT))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(EARLY_DEF) --out $(EARLY_OUT) \
		> $(EARLY_OUT).log 2>&1 || status=$$?; \
	cat $(EARLY_OUT).log; \
	verdict=$$(tail -n 1 $(EARLY_OUT).log); \
	case "$$status:$$verdict" in \
	"0:SIGNOFF PARTIAL "*) ;; \
	*) echo "EARLY SIGN-OFF FAILED: exit $$status, log in $(EARLY_OUT).log"; exit 1 ;; \
	esac
