# ==============================================================================
# eco.mk: ECO rounds of the timing-ECO revisions and their checks
# ==============================================================================

# Follows flow/flow.mk and flow/checks.mk, whose paths and targets it takes.

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

# ECO_REVISION selects the revision that every target below serves:
#   eco120  the 120 MHz revision, made from the base's routed layout;
#   eco130  the 130 MHz speed grade, made from the 120 MHz revision's last
#           round (its released layout).
# Both count their changes against the base DEF (their sign-off configuration's
# frozen check and cell budget).
ECO_REVISIONS = eco120 eco130
ECO_REVISION ?= eco120

ECO_CONFIG_eco120 = signoff/pcp_eco.toml
ECO_CONFIG_eco130 = signoff/pcp_eco130.toml
ECO_PERIOD_eco120 = 8.333
ECO_PERIOD_eco130 = 7.692
ECO_PATCH_eco120  = eco/pcp_func_120mhz.patch
ECO_PATCH_eco130  = eco/pcp_func_130mhz.patch
ECO_HOME_eco120   = build/eco
ECO_HOME_eco130   = build/eco130
# Round N's script is ECO_SCRIPTS/roundN.tcl
ECO_SCRIPTS_eco120 = eco
ECO_SCRIPTS_eco130 = eco/eco130
# Files that the rounds' scripts source
ECO_SOURCES_eco120 = eco/port_wires.tcl
ECO_SOURCES_eco130 = eco/eco130/path_cells.tcl
# Sign-off runs of the rounds are named ECO_OUT_PREFIX plus the round
ECO_OUT_PREFIX_eco120 = build/signoff/eco
ECO_OUT_PREFIX_eco130 = build/signoff/eco130-
# Each revision's whole run of make signoff (flow/release.mk)
ECO_RELEASE_OUT_eco120 = build/signoff/release-eco120
ECO_RELEASE_OUT_eco130 = build/signoff/release-eco130
# The rounds of each revision, in order, by number
ECO_ROUNDS_eco120 = 1
ECO_ROUNDS_eco130 = 1

ECO_CONFIG       = $(ECO_CONFIG_$(ECO_REVISION))
ECO_CLOCK_PERIOD = $(ECO_PERIOD_$(ECO_REVISION))
ECO_PATCH        = $(ECO_PATCH_$(ECO_REVISION))
ECO_HOME         = $(ECO_HOME_$(ECO_REVISION))
ECO_SCRIPTS      = $(ECO_SCRIPTS_$(ECO_REVISION))
ECO_OUT_PREFIX   = $(ECO_OUT_PREFIX_$(ECO_REVISION))
ECO_RELEASE_OUT  = $(ECO_RELEASE_OUT_$(ECO_REVISION))
ECO_ROUNDS       = $(ECO_ROUNDS_$(ECO_REVISION))
ECO_JOBS         = 4

ifeq ($(ECO_CONFIG),)
$(error No ECO revision $(ECO_REVISION); the revisions are $(ECO_REVISIONS))
endif

.PHONY: eco eco-constraints eco-final eco-base-placement eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck \
        eco-equivalence-step eco-checks

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The base's functional constraints with the revision's patch, in a copy
ECO_SDC = $(ECO_HOME)/constraints/pcp_func.sdc

eco-constraints: $(ECO_SDC)

$(ECO_SDC): constraints/pcp_func.sdc $(ECO_PATCH)
	@rm -rf $(ECO_HOME)/patched && mkdir -p $(ECO_HOME)/patched/constraints $(@D)
	cp constraints/pcp_func.sdc $(ECO_HOME)/patched/constraints/
	cd $(ECO_HOME)/patched && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	mv $(ECO_HOME)/patched/constraints/pcp_func.sdc $@
	@rm -rf $(ECO_HOME)/patched

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Round 0 is the revision's start unchanged: the base's routed database for
# eco120, the 120 MHz revision's last round for eco130. Round N runs the
# post-route repair stage (flow/post_route.mk) on the database of round N-1
# with the edits of ECO_SCRIPTS/roundN.tcl and sign-off's parasitics of round
# N-1, and leaves 6_final.odb, .def, .gds and .v in ECO_HOME/roundN. The
# rounds are listed above, by revision.

# A round repairs only what fails at the revision's period: the base closed
# with its own margins, and a margin here would add cells that no report of
# the round calls for. At a hold margin of 0, the router still pads endpoints
# that meet hold narrowly (RSZ-9495: 22 buffers in a first run of round 1,
# with no hold failure); a margin of -1 ps leaves that padding out, and
# sign-off judges hold at 0 itself.
#
# The 130 MHz grade closes within picoseconds, so its rounds aim 25 ps past 0.
# The router's timing on sign-off's parasitics read every one of the 20 worst
# endpoints of its round 0 0.3 to 2.4 ps low (make correlate), but the
# router's own extraction, which the stage gives the rerouted nets, read one
# failing path 23.1 ps high (the register bank's read data, over wires of 532
# and 742 um; make correlate-own). A trial of round 1 at a margin of 0 missed
# by 0.4 ps at sign-off.
ECO_SETUP_MARGIN = $(or $(ECO_SETUP_MARGIN_$(ECO_REVISION)),0.0)
ECO_SETUP_MARGIN_eco130 = 0.025
ECO_HOLD_MARGIN  = -0.001
ECO_SETTINGS     = $(ECO_HOME)/round_settings
ECO_ROUND_INPUTS = $(ECO_SDC) $(ECO_SOURCES_$(ECO_REVISION)) flow/post_route.tcl $(ECO_SETTINGS)

# The settings above, in a file that changes only with them, so that a
# round is made again when they change
$(ECO_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "period=$(ECO_CLOCK_PERIOD) setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

ECO_ROUND  = $(if $(ECO_ROUNDS),$(lastword $(ECO_ROUNDS)),0)

# Round 0 of each revision and sign-off's extraction of it: for eco120 the
# base database with the base's whole run (or its timing part), for eco130
# the 120 MHz revision's last round with that revision's whole run. Neither
# is rebuilt from here: the round that reads it takes it as it stands.
ECO_BASE_RUN ?= build/signoff/eco0-timing
ECO_START_eco120     = $(FLOW_RESULTS)/6_final
ECO_START_RUN_eco120 = $(ECO_BASE_RUN)
ECO_START_eco130     = $(ECO_HOME_eco120)/round$(lastword $(ECO_ROUNDS_eco120))/6_final
ECO_START_RUN_eco130 ?= $(ECO_RELEASE_OUT_eco120)
ECO_START     = $(ECO_START_$(ECO_REVISION))
ECO_START_RUN = $(ECO_START_RUN_$(ECO_REVISION))

eco_layout = $(if $(filter 0,$(1)),$(ECO_START),$(ECO_HOME)/round$(1)/6_final)
ECO_LAYOUT = $(call eco_layout,$(ECO_ROUND))

# Sign-off's extraction of a round's layout, which the next round reads: a
# parasitics run of its own on that round's DEF and GDS
eco_extract = $(ECO_OUT_PREFIX)$(1)-extract

define eco_extraction
$(call eco_extract,$(1))/report.json: $(ECO_HOME)/round$(1)/6_final.odb $(ECO_SDC)
	@mkdir -p $$(dir $$(@D))
	signoff run $(ECO_CONFIG) --only corners,parasitics -j $(ECO_JOBS) \
		-D eco_def=$(ECO_HOME)/round$(1)/6_final.def -D eco_gds=$(ECO_HOME)/round$(1)/6_final.gds \
		--out $(call eco_extract,$(1)) > $(call eco_extract,$(1)).log 2>&1 \
		|| { tail -n 5 $(call eco_extract,$(1)).log; exit 1; }
endef

define eco_round
$(ECO_HOME)/round$(1)/6_final.odb: $(ECO_SCRIPTS)/round$(1).tcl $(ECO_ROUND_INPUTS) \
		$(if $(filter 0,$(2)),,$(ECO_HOME)/round$(2)/6_final.odb $(call eco_extract,$(2))/report.json)
	$(MAKE) --no-print-directory post-route \
		POST_ROUTE_INPUT=$$(call eco_layout,$(2)).odb \
		POST_ROUTE_OUTPUT=$(ECO_HOME)/round$(1) \
		POST_ROUTE_PARASITICS=$(if $(filter 0,$(2)),$(ECO_START_RUN),$(call eco_extract,$(2)))/parasitics \
		POST_ROUTE_SCRIPT=$(ECO_SCRIPTS)/round$(1).tcl \
		POST_ROUTE_SDC=$(ECO_SDC) \
		POST_ROUTE_PERIOD=$(ECO_CLOCK_PERIOD) \
		POST_ROUTE_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		POST_ROUTE_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
endef

# Each round with the one before it, as PREVIOUS:ROUND from 0:FIRST on
ECO_PAIRS = $(wordlist 1,$(words $(ECO_ROUNDS)),$(join 0 $(ECO_ROUNDS),$(addprefix :,$(ECO_ROUNDS))))

$(foreach pair,$(ECO_PAIRS), \
    $(eval $(call eco_round,$(lastword $(subst :, ,$(pair))),$(firstword $(subst :, ,$(pair))))))
$(foreach round,$(filter-out $(ECO_ROUND),$(ECO_ROUNDS)),$(eval $(call eco_extraction,$(round))))

eco: $(if $(ECO_ROUNDS),$(ECO_HOME)/round$(ECO_ROUND)/6_final.odb)
	@$(MAKE) --no-print-directory eco-final

# ------------------------------------------------------------------------------
# Last round
# ------------------------------------------------------------------------------

# ECO_HOME/final links the last round's database, DEF, GDS and netlist, which
# the revision's sign-off configuration, its own checks and the hand-off views
# read. The start is never rebuilt from here, so a missing file fails.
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

# The 5 % budget of every revision counts against the base's placed standard
# cells, taken from a sign-off run that read the base DEF as it is now. The
# base's whole run serves as well as this placement run (ECO_BASE_REPORT).
ECO_BASE_HOME    = $(ECO_HOME_eco120)
ECO_BASE_REPORT ?= $(ECO_BASE_HOME)/base-placement/report.json
ECO_BASE_CELLS   = $(ECO_BASE_HOME)/base_cells

eco-base-placement:
	@mkdir -p $(ECO_BASE_HOME)
	signoff run signoff/pcp.toml --only placement -j $(ECO_JOBS) --out $(ECO_BASE_HOME)/base-placement \
		> $(ECO_BASE_HOME)/base-placement.log 2>&1 || { tail -n 5 $(ECO_BASE_HOME)/base-placement.log; exit 1; }

$(ECO_BASE_CELLS): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) eco/base_cells.py --report $(ECO_BASE_REPORT) --def $(FLOW_RESULTS)/6_final.def > $@.new \
		|| { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Sign-off in parts
# ------------------------------------------------------------------------------

# Each part runs with its own folder, ECO_OUT_PREFIX N-PART (build/signoff/ecoN-PART
# for eco120, build/signoff/eco130-N-PART for eco130). The goals are
# judged in the logic part, which also runs the checks that give their
# figures (view cycles, die area, period, changed cells). At round 0 the
# frozen check cannot run, because its start is the final layout itself, and
# the cell budget then has no figure; both fail there, and only a round that
# changes the layout can be signed off.
ECO_OUT = $(ECO_OUT_PREFIX)$(ECO_ROUND)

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

# Both workload windows at the revision's period, from its configuration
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

# The round before the last
ECO_PREVIOUS = $(lastword $(filter-out $(ECO_ROUND),0 $(ECO_ROUNDS)))

# Every round's netlist against that of the round before it, register by
# register, in the round's folder (step_proof of tools/equivalence.mk). Round
# 0 is the revision's start as it stands, which the proofs of the layout that
# it comes from cover. Arguments: round before, round.
eco_step_proof = ( $(call step_proof,$(call eco_layout,$(1)).odb,$(call eco_layout,$(2)).odb,$(ECO_HOME)/round$(2)/equivalence_step) ) || exit 1;

eco-equivalence-step: eco-final $(foreach round,0 $(ECO_ROUNDS),$(call eco_layout,$(round)).odb) flow/write_netlist.tcl
	@test "$(ECO_ROUND)" != 0 || { echo "EQUIVALENCE FAILED: round 0 has no round before it"; exit 1; }
	@$(foreach pair,$(ECO_PAIRS),$(call eco_step_proof,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))

eco-checks: eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-equivalence-step eco-port-wires

# ------------------------------------------------------------------------------
# Port wires
# ------------------------------------------------------------------------------

# The wire at each signal port of the base and of the revision's last round,
# and the table of the ports that the rule of the 120 MHz revision's round 1
# (eco/round1.tcl) selects; the 130 MHz grade inherits those buffers and is
# held to the same rule. Fails if a port's wire after the last round is longer
# than the rule.
ECO_PORT_WIRES  = $(ECO_CHECKS)/port_wires
ECO_PORT_RULE   = $(shell sed -n 's/^ *set port_wire_max_um *//p' eco/round1.tcl)

.PHONY: eco-port-wires eco-port-rule eco-port-map eco-cell-map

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

# Picture of the cells that the last round changed, over the die
# (scripts/eco_cell_map.py), from the round's changes.txt
eco-cell-map: $(ECO_LAYOUT).def
	$(PYTHON_EXE) scripts/eco_cell_map.py --before $(call eco_layout,$(ECO_PREVIOUS)).def --after $< \
		--changes $(ECO_HOME)/round$(ECO_ROUND)/changes.txt --lef $(ADDITIONAL_LEFS) \
		--image $(ECO_HOME)/round$(ECO_ROUND)/cells.png

# ------------------------------------------------------------------------------
# Failing paths
# ------------------------------------------------------------------------------

# The failing setup endpoints of a round by group, and each group's worst path
# stage by stage (eco/report_paths.tcl), timed at the slow corner on the
# parasitics of a sign-off run that read that round's DEF: ECO_PATHS_ROUND
# (default the last round) and ECO_PATHS_RUN (default its whole run).
ECO_PATHS_ROUND ?= $(ECO_ROUND)
ECO_PATHS_RUN   ?= $(ECO_OUT_PREFIX)$(ECO_PATHS_ROUND)-full
ECO_PATHS        = $(ECO_HOME)/paths/round$(ECO_PATHS_ROUND).txt

.PHONY: eco-paths

eco-paths: $(ECO_SDC)
	@mkdir -p $(dir $(ECO_PATHS))
	$(call check_signoff_layout,$(call eco_layout,$(ECO_PATHS_ROUND)).odb,$(ECO_PATHS_RUN))
	ODB_FILE=$(call eco_layout,$(ECO_PATHS_ROUND)).odb SPEF_FILE=$(ECO_PATHS_RUN)/parasitics/slow_1p08V_125C.spef \
		LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(ECO_SDC) PCP_CLOCK_PERIOD=$(ECO_CLOCK_PERIOD) PATHS_OUT=$(ECO_PATHS) \
		$(RUN_LAYOUT) eco/report_paths.tcl > $(ECO_PATHS:.txt=.log) 2>&1 || { tail -n 20 $(ECO_PATHS:.txt=.log); exit 1; }
	@sed -n '1,/^Failing endpoints/p' $(ECO_PATHS)
	@sed -n '/^Groups/,/^$$/p' $(ECO_PATHS)
