# ==============================================================================
# eco.mk: ECO rounds of the 120 MHz revision and their checks
# ==============================================================================

# Follows flow/flow.mk and flow/checks.mk, whose paths and targets it takes.

ECO_CONFIG       = signoff/pcp_eco.toml
ECO_CLOCK_PERIOD = 8.333
ECO_HOME         = build/eco
ECO_JOBS         = 4

.PHONY: eco eco-constraints eco-final eco-base-placement eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck \
        eco-equivalence-step eco-checks

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The base's functional constraints with the revision's patch, in a copy
ECO_SDC = $(ECO_HOME)/constraints/pcp_func.sdc

eco-constraints: $(ECO_SDC)

$(ECO_SDC): constraints/pcp_func.sdc eco/pcp_func_120mhz.patch
	@rm -rf $(ECO_HOME)/patched && mkdir -p $(ECO_HOME)/patched/constraints $(@D)
	cp constraints/pcp_func.sdc $(ECO_HOME)/patched/constraints/
	cd $(ECO_HOME)/patched && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/pcp_func_120mhz.patch
	mv $(ECO_HOME)/patched/constraints/pcp_func.sdc $@
	@rm -rf $(ECO_HOME)/patched

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Round 0 is the base's routed database unchanged. Round N runs the post-route
# repair stage (flow/post_route.mk) on the database of round N-1 with the
# edits of eco/roundN.tcl and the parasitics of round N-1's sign-off timing
# part, and leaves 6_final.odb, .def, .gds and .v in build/eco/roundN. List
# the rounds in order, by number.
ECO_ROUNDS = 1

# A round repairs only what fails at the revision's period: the base closed
# with its own margins, and a margin here would add cells that no report of
# the round calls for. At a hold margin of 0, laypnr still pads endpoints
# that meet hold narrowly (RSZ-9495: 22 buffers in a first run of round 1,
# with no hold failure); a margin of -1 ps leaves that padding out, and
# sign-off judges hold at 0 itself.
ECO_SETUP_MARGIN = 0.0
ECO_HOLD_MARGIN  = -0.001
ECO_SETTINGS     = $(ECO_HOME)/round_settings
ECO_ROUND_INPUTS = $(ECO_SDC) eco/port_wires.tcl flow/post_route.tcl $(ECO_SETTINGS)

# The settings above, in a file that changes only with them, so that a
# round is made again when they change
$(ECO_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "period=$(ECO_CLOCK_PERIOD) setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

ECO_ROUND  = $(if $(ECO_ROUNDS),$(lastword $(ECO_ROUNDS)),0)

# Sign-off's extraction of round 0, the base layout: its timing part, or the
# base's whole run
ECO_BASE_RUN ?= build/signoff/eco0-timing
eco_layout = $(if $(filter 0,$(1)),$(FLOW_RESULTS)/6_final,$(ECO_HOME)/round$(1)/6_final)
ECO_LAYOUT = $(call eco_layout,$(ECO_ROUND))

define eco_round
$(ECO_HOME)/round$(1)/6_final.odb: eco/round$(1).tcl $(ECO_ROUND_INPUTS) $(if $(filter 0,$(2)),,$(ECO_HOME)/round$(2)/6_final.odb)
	$(MAKE) --no-print-directory post-route \
		POST_ROUTE_INPUT=$$(call eco_layout,$(2)).odb \
		POST_ROUTE_OUTPUT=$(ECO_HOME)/round$(1) \
		POST_ROUTE_PARASITICS=$(if $(filter 0,$(2)),$(ECO_BASE_RUN),build/signoff/eco$(2)-timing)/parasitics \
		POST_ROUTE_SCRIPT=eco/round$(1).tcl \
		POST_ROUTE_SDC=$(ECO_SDC) \
		POST_ROUTE_PERIOD=$(ECO_CLOCK_PERIOD) \
		POST_ROUTE_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		POST_ROUTE_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
endef

# Each round with the one before it, as PREVIOUS:ROUND from 0:FIRST on. The
# first round reads the base as it stands; make does not rebuild the base for it.
ECO_PAIRS = $(wordlist 1,$(words $(ECO_ROUNDS)),$(join 0 $(ECO_ROUNDS),$(addprefix :,$(ECO_ROUNDS))))

$(foreach pair,$(ECO_PAIRS), \
    $(eval $(call eco_round,$(lastword $(subst :, ,$(pair))),$(firstword $(subst :, ,$(pair))))))

eco: $(if $(ECO_ROUNDS),$(ECO_HOME)/round$(ECO_ROUND)/6_final.odb)
	@$(MAKE) --no-print-directory eco-final

# ------------------------------------------------------------------------------
# Last round
# ------------------------------------------------------------------------------

# build/eco/final links the last round's database, DEF, GDS and netlist, which
# the ECO configuration, its own checks and the hand-off views read. The base
# is never rebuilt from here, so a missing file fails.
ECO_FINAL = $(ECO_HOME)/final

eco-final:
	@for suffix in odb def gds v; do \
		test -f $(ECO_LAYOUT).$$suffix || { echo "ECO round $(ECO_ROUND): no $(ECO_LAYOUT).$$suffix"; exit 1; }; \
	done
	@mkdir -p $(ECO_FINAL)
	@for suffix in odb def gds v; do \
		link=$(ECO_FINAL)/6_final.$$suffix; \
		[ "$$(readlink -f $$link)" = "$$(readlink -f $(ECO_LAYOUT).$$suffix)" ] || ln -sfnr $(ECO_LAYOUT).$$suffix $$link; \
	done
	@echo $(ECO_ROUND) > $(ECO_FINAL)/round
	@echo "ECO round $(ECO_ROUND) in $(ECO_FINAL): $(ECO_LAYOUT)"

# ------------------------------------------------------------------------------
# Cell budget
# ------------------------------------------------------------------------------

# The 5 % budget counts against the base's placed standard cells, taken from a
# sign-off run that read the base DEF as it is now. The base's whole run
# serves as well as this placement run (ECO_BASE_REPORT).
ECO_BASE_REPORT ?= $(ECO_HOME)/base-placement/report.json
ECO_BASE_CELLS   = $(ECO_HOME)/base_cells

eco-base-placement:
	@mkdir -p $(ECO_HOME)
	signoff run signoff/pcp.toml --only placement -j $(ECO_JOBS) --out $(ECO_HOME)/base-placement \
		> $(ECO_HOME)/base-placement.log 2>&1 || { tail -n 5 $(ECO_HOME)/base-placement.log; exit 1; }

$(ECO_BASE_CELLS): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) eco/base_cells.py --report $(ECO_BASE_REPORT) --def $(FLOW_RESULTS)/6_final.def > $@.new \
		|| { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Sign-off in parts
# ------------------------------------------------------------------------------

# Each part runs with its own folder, build/signoff/ecoN-PART. The goals are
# judged in the logic part, which also runs the checks that give their
# figures (view cycles, die area, period, changed cells). At round 0 the
# frozen check cannot run, because its start is the final layout itself, and
# the cell budget then has no figure; both fail there, and only a round that
# changes the layout can be signed off.
ECO_OUT = build/signoff/eco$(ECO_ROUND)

ECO_PART_function = lock,design,bench
ECO_PART_timing   = corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
ECO_PART_logic    = lock,design,bench,size,equiv,rtl,structure,crossings,frozen,placement,slack,goals
ECO_PART_layout   = placement,macros,grid,routing,antenna,power,ir
ECO_PART_decks    = drc,lvs

# The best verdict of a part is SIGNOFF PARTIAL
eco-signoff-%: eco-final $(ECO_BASE_CELLS) $(ECO_SDC)
	@test -n "$(ECO_PART_$*)" || { echo "No sign-off part $*"; exit 1; }
	@mkdir -p $(dir $(ECO_OUT))
	@status=0; \
	signoff run $(ECO_CONFIG) --only $(ECO_PART_$*) -j $(ECO_JOBS) -v \
		-D base_placed_cells=$$(cat $(ECO_BASE_CELLS)) --out $(ECO_OUT)-$* > $(ECO_OUT)-$*.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN) " $(ECO_OUT)-$*.log; \
	verdict=$$(tail -n 1 $(ECO_OUT)-$*.log); \
	echo "$$verdict (exit $$status), log in $(ECO_OUT)-$*.log"; \
	case "$$status:$$verdict" in "0:SIGNOFF PARTIAL "*) ;; *) exit 1 ;; esac

# ------------------------------------------------------------------------------
# Own checks of the round
# ------------------------------------------------------------------------------

ECO_CHECKS = $(ECO_HOME)/checks/round$(ECO_ROUND)

# Both workload windows at 120 MHz, from the ECO configuration
eco-idle-power: eco-final eco-constraints
	$(MAKE) --no-print-directory idle-power POWER_CONFIG=$(ECO_CONFIG) \
		POWER_LOAD=$(ECO_OUT)-power-load POWER_IDLE=$(ECO_OUT)-power-idle

# On the parasitics of the round's timing part (make eco-signoff-timing)
ECO_SIGNOFF_RUN ?= $(ECO_OUT)-timing

eco-insertion-delay: eco-final
	$(MAKE) --no-print-directory insertion-delay FLOW_RESULTS=$(ECO_FINAL) SIGNOFF_FULL=$(ECO_SIGNOFF_RUN) \
		INSERTION_OUT=$(ECO_CHECKS)/insertion_delay PCP_CLOCK_PERIOD=$(ECO_CLOCK_PERIOD)

# The script is called directly: the scan-shift target would remake its
# netlist from the placed database.
eco-scan-shift: eco-final
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_FINAL)/6_final.v --out $(ECO_CHECKS)/scan_shift --threads $(ECO_JOBS)

eco-xcheck: eco-final
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL)/6_final.v \
		XCHECK_HOME=$(ECO_CHECKS)/xcheck

# The last round's netlist against that of the round before it, register by
# register (make equivalence-step, tools/equivalence.mk)
ECO_PREVIOUS = $(lastword $(filter-out $(ECO_ROUND),0 $(ECO_ROUNDS)))

eco-equivalence-step: eco-final
	@test "$(ECO_ROUND)" != 0 || { echo "EQUIVALENCE FAILED: round 0 has no round before it"; exit 1; }
	$(MAKE) --no-print-directory equivalence-step EQUIVALENCE_BEFORE=$(call eco_layout,$(ECO_PREVIOUS)).odb \
		EQUIVALENCE_AFTER=$(ECO_LAYOUT).odb

eco-checks: eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-equivalence-step eco-port-wires

# ------------------------------------------------------------------------------
# Port wires
# ------------------------------------------------------------------------------

# The wire at each signal port of the base and of the last round, and the
# table of the ports that the round's rule selects (eco/round1.tcl). Fails if a
# port's wire after the round is longer than the rule.
ECO_PORT_WIRES  = $(ECO_CHECKS)/port_wires
ECO_PORT_RULE   = $(shell sed -n 's/^ *set port_wire_max_um *//p' eco/round1.tcl)

.PHONY: eco-port-wires eco-port-rule eco-port-map

# Arguments: database, listing
define port_wire_listing
ODB_FILE=$(1) PORT_WIRES_FILE=$(2) $(RUN_LAYOUT) eco/report_port_wires.tcl > $(2:.tsv=.log) 2>&1 \
	|| { tail -n 20 $(2:.tsv=.log); exit 1; }
endef

eco-port-wires: eco-final
	@test -n "$(ECO_PORT_RULE)" || { echo "PORT WIRES FAILED: no port_wire_max_um in eco/round1.tcl"; exit 1; }
	@mkdir -p $(ECO_PORT_WIRES)
	$(call port_wire_listing,$(FLOW_RESULTS)/6_final.odb,$(ECO_PORT_WIRES)/base.tsv)
	$(call port_wire_listing,$(ECO_FINAL)/6_final.odb,$(ECO_PORT_WIRES)/round.tsv)
	$(PYTHON) scripts/port_wires.py table --before $(ECO_PORT_WIRES)/base.tsv --after $(ECO_PORT_WIRES)/round.tsv \
		--max-um $(ECO_PORT_RULE) > $(ECO_PORT_WIRES)/table.rst; \
		status=$$?; cat $(ECO_PORT_WIRES)/table.rst; exit $$status

# The rule's derivation from a base sign-off run's slow SPEF and the base's
# agreement tables (make handoff-agreement REVISION=base)
PORT_RULE_RUN       ?= $(RELEASE_OUT)
PORT_RULE_AGREEMENT ?= build/pcp/handoff/logs/base/agreement

eco-port-rule:
	@mkdir -p $(ECO_PORT_WIRES)
	$(call port_wire_listing,$(FLOW_RESULTS)/6_final.odb,$(ECO_PORT_WIRES)/base.tsv)
	$(PYTHON) scripts/port_wires.py rule --agreement $(PORT_RULE_AGREEMENT) \
		--spef $(PORT_RULE_RUN)/parasitics/slow_1p08V_125C.spef --wires $(ECO_PORT_WIRES)/base.tsv

# Picture of the buffered ports' wires in the base and after the last round
# (scripts/port_wire_map.py), from the listing of make eco-port-wires
eco-port-map: $(ECO_PORT_WIRES)/round.tsv
	$(PYTHON_EXE) scripts/port_wire_map.py --before $(FLOW_RESULTS)/6_final.def --after $(ECO_FINAL)/6_final.def \
		--wires $< --lef $(ADDITIONAL_LEFS) --image $(ECO_PORT_WIRES)/port_wires.png
