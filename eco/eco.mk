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
#           round (its released layout);
#   eco120b the bad-pixel revision, a functional ECO on the 120 MHz
#           revision's last round;
#   eco120s the bad-pixel revision with spare cells, on eco120b's last round;
#   eco120m STATUS.BAD, a metal-only ECO on eco120s's last round, which
#           uses only its spare cells.
# The timing ECOs count their changes against the base DEF, the functional
# ECO against the 120 MHz revision's last round (each sign-off
# configuration's frozen check and cell budget).
ECO_REVISIONS = eco120 eco130 eco120b eco120s eco120m
ECO_REVISION ?= eco120

ECO_CONFIG_eco120 = signoff/pcp_eco.toml
ECO_CONFIG_eco130 = signoff/pcp_eco130.toml
ECO_CONFIG_eco120b = signoff/pcp_eco120b.toml
ECO_CONFIG_eco120s = signoff/pcp_eco120s.toml
ECO_CONFIG_eco120m = signoff/pcp_eco120m.toml
ECO_PERIOD_eco120 = 8.333
ECO_PERIOD_eco130 = 7.692
ECO_PERIOD_eco120b = 8.333
ECO_PERIOD_eco120s = 8.333
ECO_PERIOD_eco120m = 8.333
ECO_PATCH_eco120  = eco/pcp_func_120mhz.patch
ECO_PATCH_eco130  = eco/pcp_func_130mhz.patch
ECO_PATCH_eco120b = eco/pcp_func_120mhz.patch
ECO_PATCH_eco120s = eco/pcp_func_120mhz.patch
ECO_PATCH_eco120m = eco/pcp_func_120mhz.patch
ECO_HOME_eco120   = build/eco
ECO_HOME_eco130   = build/eco130
ECO_HOME_eco120b  = build/eco120b
ECO_HOME_eco120s  = build/eco120s
ECO_HOME_eco120m  = build/eco120m
# Round N's script is ECO_SCRIPTS/roundN.tcl
ECO_SCRIPTS_eco120 = eco
ECO_SCRIPTS_eco130 = eco/eco130
ECO_SCRIPTS_eco120b = eco/eco120b
ECO_SCRIPTS_eco120s = eco/eco120s
ECO_SCRIPTS_eco120m = eco/eco120m
# Files that the rounds' scripts source
ECO_SOURCES_eco120 = eco/port_wires.tcl
ECO_SOURCES_eco130 = eco/eco130/path_cells.tcl
ECO_SOURCES_eco120b = eco/eco120b/connect.tcl
ECO_SOURCES_eco120s = eco/eco120b/connect.tcl scripts/spare_groups.py
ECO_SOURCES_eco120m = eco/eco120b/connect.tcl
# Sign-off runs of the rounds are named ECO_OUT_PREFIX plus the round
ECO_OUT_PREFIX_eco120 = build/signoff/eco
ECO_OUT_PREFIX_eco130 = build/signoff/eco130-
ECO_OUT_PREFIX_eco120b = build/signoff/eco120b-
ECO_OUT_PREFIX_eco120s = build/signoff/eco120s-
ECO_OUT_PREFIX_eco120m = build/signoff/eco120m-
# Each revision's whole run of make signoff (flow/release.mk)
ECO_RELEASE_OUT_eco120 = build/signoff/release-eco120
ECO_RELEASE_OUT_eco130 = build/signoff/release-eco130
ECO_RELEASE_OUT_eco120b = build/signoff/release-eco120b
ECO_RELEASE_OUT_eco120s = build/signoff/release-eco120s
ECO_RELEASE_OUT_eco120m = build/signoff/release-eco120m
# The rounds of each revision, in order, by number
ECO_ROUNDS_eco120 = 1
ECO_ROUNDS_eco130 = 1
ECO_ROUNDS_eco120b = 1
ECO_ROUNDS_eco120s = 1
ECO_ROUNDS_eco120m = 1
# The revision that each is made from, whose whole run comes first
ECO_FROM_eco120  = base
ECO_FROM_eco130  = eco120
ECO_FROM_eco120b = eco120
ECO_FROM_eco120s = eco120b
ECO_FROM_eco120m = eco120s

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
# Synthesized netlist of a functional ECO
# ------------------------------------------------------------------------------

# The bad-pixel revision's RTL (the files of its design file) through the
# base's synthesis. Sign-off's equivalence check compares the layout with it.
# The spares change no function, so eco120s takes eco120b's netlist, and the
# STATUS.BAD revision's RTL goes through the same synthesis.
ECO_DESIGN_eco120b = rtl/eco120b/design.json
ECO_SYNTH_eco120b  = $(ECO_HOME_eco120b)/synth/$(DESIGN_NAME).v
ECO_RTL_eco120b   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("rtl/eco120b/design.json"))["files"]))')
ECO_SYNTH_eco120s  = $(ECO_SYNTH_eco120b)
ECO_DESIGN_eco120m = rtl/eco120m/design.json
ECO_SYNTH_eco120m  = $(ECO_HOME_eco120m)/synth/$(DESIGN_NAME).v
ECO_RTL_eco120m   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("rtl/eco120m/design.json"))["files"]))')

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_$(ECO_REVISION))

$(ECO_SYNTH_eco120b): export VERILOG_FILES = $(ECO_RTL_eco120b)
$(ECO_SYNTH_eco120b): export SYNTH_NETLIST_FILES = $(ECO_SYNTH_eco120b)
$(ECO_SYNTH_eco120b): $(ECO_RTL_eco120b) $(ECO_DESIGN_eco120b) $(SYNTH_INPUTS)
	$(SYNTHESIZE)

$(ECO_SYNTH_eco120m): export VERILOG_FILES = $(ECO_RTL_eco120m)
$(ECO_SYNTH_eco120m): export SYNTH_NETLIST_FILES = $(ECO_SYNTH_eco120m)
$(ECO_SYNTH_eco120m): $(ECO_RTL_eco120m) $(ECO_DESIGN_eco120m) $(SYNTH_INPUTS)
	$(SYNTHESIZE)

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
ECO_START_eco120b     = $(ECO_START_eco130)
ECO_START_RUN_eco120b ?= $(ECO_RELEASE_OUT_eco120)
ECO_START_eco120s     = $(ECO_HOME_eco120b)/round$(lastword $(ECO_ROUNDS_eco120b))/6_final
ECO_START_RUN_eco120s ?= $(ECO_RELEASE_OUT_eco120b)
ECO_START_eco120m     = $(ECO_HOME_eco120s)/round$(lastword $(ECO_ROUNDS_eco120s))/6_final
ECO_START_RUN_eco120m ?= $(ECO_RELEASE_OUT_eco120s)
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
		POST_ROUTE_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		POST_ROUTE_ROUTABILITY=$(if $(ECO_SYNTH_$(ECO_REVISION)),1,0) \
		POST_ROUTE_METAL_ONLY=$(if $(ECO_METAL_ONLY_$(ECO_REVISION)),1,0)
endef

# A metal-only revision's rounds keep every cell (flow/post_route.tcl)
ECO_METAL_ONLY_eco120m = 1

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

# The 5 % budget of the timing ECOs counts against the base's placed standard
# cells, taken from a sign-off run that read the base DEF as it is now. The
# base's whole run serves as well as this placement run (ECO_BASE_REPORT).
# The functional ECO's 1 % budget counts against the placed cells of the
# revision that it is made from, taken from that revision's whole run.
ECO_BASE_HOME    = $(ECO_HOME_eco120)
ECO_BASE_REPORT ?= $(ECO_BASE_HOME)/base-placement/report.json

ECO_CELLS_FILE_eco120b   = $(ECO_HOME_eco120b)/start_cells
ECO_CELLS_REPORT_eco120b = $(ECO_RELEASE_OUT_eco120)/report.json
ECO_CELLS_DEF_eco120b    = $(ECO_HOME_eco120)/final/6_final.def
ECO_CELLS_VAR_eco120b    = start_placed_cells
ECO_CELLS_FILE_eco120s   = $(ECO_HOME_eco120s)/start_cells
ECO_CELLS_REPORT_eco120s = $(ECO_RELEASE_OUT_eco120b)/report.json
ECO_CELLS_DEF_eco120s    = $(ECO_HOME_eco120b)/final/6_final.def
ECO_CELLS_VAR_eco120s    = start_placed_cells
ECO_CELLS_FILE_eco120m   = $(ECO_HOME_eco120m)/start_cells
ECO_CELLS_REPORT_eco120m = $(ECO_RELEASE_OUT_eco120s)/report.json
ECO_CELLS_DEF_eco120m    = $(ECO_HOME_eco120s)/final/6_final.def
ECO_CELLS_VAR_eco120m    = start_placed_cells

ECO_BASE_CELLS   = $(or $(ECO_CELLS_FILE_$(ECO_REVISION)),$(ECO_BASE_HOME)/base_cells)
ECO_CELLS_REPORT = $(or $(ECO_CELLS_REPORT_$(ECO_REVISION)),$(ECO_BASE_REPORT))
ECO_CELLS_DEF    = $(or $(ECO_CELLS_DEF_$(ECO_REVISION)),$(FLOW_RESULTS)/6_final.def)
ECO_CELLS_VAR    = $(or $(ECO_CELLS_VAR_$(ECO_REVISION)),base_placed_cells)

eco-base-placement:
	@mkdir -p $(ECO_BASE_HOME)
	signoff run signoff/pcp.toml --only placement -j $(ECO_JOBS) --out $(ECO_BASE_HOME)/base-placement \
		> $(ECO_BASE_HOME)/base-placement.log 2>&1 || { tail -n 5 $(ECO_BASE_HOME)/base-placement.log; exit 1; }

$(ECO_BASE_CELLS): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) eco/base_cells.py --report $(ECO_CELLS_REPORT) --def $(ECO_CELLS_DEF) > $@.new \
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
eco-signoff-%: eco-final $(ECO_BASE_CELLS) $(ECO_SDC) $(ECO_SYNTH_$(ECO_REVISION))
	@test -n "$(ECO_PART_$*)" || { echo "No sign-off part $*"; exit 1; }
	@mkdir -p $(dir $(ECO_OUT))
	@status=0; \
	signoff run $(ECO_CONFIG) --only $(ECO_PART_$*) -j $(ECO_JOBS) -v \
		-D $(ECO_CELLS_VAR)=$$(cat $(ECO_BASE_CELLS)) --out $(ECO_OUT)-$* > $(ECO_OUT)-$*.log 2>&1 || status=$$?; \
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

# A functional ECO changes the function, so its step proof is the flag proof
# below; its further checks follow
ECO_CHECK_LIST = eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-equivalence-step eco-port-wires
ECO_CHECK_LIST_eco120b = eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-flag-proof \
                         eco-flag-proof-fault eco-def-check eco-def-check-fault eco-gds-layers eco-port-wires \
                         eco-equiv-fault
ECO_CHECK_LIST_eco120s = eco-idle-power eco-insertion-delay eco-scan-shift eco-scan-shift-fault eco-xcheck \
                         eco-spare-proof eco-spare-proof-fault eco-spare-check eco-spare-check-fault \
                         eco-def-check eco-def-check-fault eco-gds-layers spare-map eco-port-wires
ECO_CHECK_LIST_eco120m = eco-idle-power eco-insertion-delay eco-scan-shift eco-xcheck eco-bad-proof \
                         eco-bad-proof-fault eco-def-check eco-def-check-fault eco-gds-layers eco-gds-layers-fault \
                         spare-map eco-port-wires eco-equiv-fault
ECO_CHECKS_OF = $(or $(ECO_CHECK_LIST_$(ECO_REVISION)),$(ECO_CHECK_LIST))

eco-checks: $(ECO_CHECKS_OF)

# ------------------------------------------------------------------------------
# Checks of a functional ECO
# ------------------------------------------------------------------------------

.PHONY: eco-def-check eco-def-check-fault eco-gds-layers eco-flag-proof eco-flag-proof-fault eco-equiv-fault

ECO_START_DEF = $(call eco_layout,0).def
ECO_CHANGES   = $(ECO_HOME)/round$(ECO_ROUND)/changes.txt

# The last round's DEF against the start: every component off the change list
# in place, every special net, pin and row unchanged, fillers changed only
# where listed cells now stand (scripts/check_eco_def.py)
define eco_def_check
$(PYTHON) scripts/check_eco_def.py --before $(ECO_START_DEF) --after $(1) --changes $(ECO_CHANGES) \
	--lef $(SC_LEF) $(ADDITIONAL_LEFS)
endef

eco-def-check: eco-final
	$(call eco_def_check,$(ECO_LAYOUT).def)

# The same check on a copy of the last round's DEF with one unlisted cell
# moved by one site, which must fail
ECO_DEF_FAULT = $(ECO_CHECKS)/def_fault/6_final.def

eco-def-check-fault: eco-final
	@mkdir -p $(dir $(ECO_DEF_FAULT))
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"^( *- u_\S+ sg13g2_\S+ .*?\+ PLACED \( )(\d+)", text, re.M); \
		print("moved", match.group(0).split()[1], "by one site"); \
		open(sys.argv[2], "w").write(text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):])' \
		$(ECO_LAYOUT).def $(ECO_DEF_FAULT)
	@status=0; $(call eco_def_check,$(ECO_DEF_FAULT)) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAULT NOT FOUND: the DEF check passed a moved cell"; exit 1; fi; \
	echo "FAULT FOUND: the DEF check failed on the moved cell, as it must"

# The last round's GDS against the start's, layer by layer; a metal-only
# revision's only on Metal1 to Metal5 and Via1 to Via4
ECO_GDS_OPTIONS = $(if $(ECO_METAL_ONLY_$(ECO_REVISION)),--metal-only)

eco-gds-layers: eco-final
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) scripts/gds_layers.py --before $(call eco_layout,0).gds --after $(ECO_LAYOUT).gds \
		--table $(ECO_CHECKS)/gds_layers.txt $(ECO_GDS_OPTIONS)

# The metal-only comparison on a copy of the last round's GDS with one
# fill_2 filler swapped for a fill_1, which must fail
ECO_GDS_FAULT = $(ECO_CHECKS)/gds_fault

.PHONY: eco-gds-layers-fault

eco-gds-layers-fault: eco-final
	@mkdir -p $(ECO_GDS_FAULT)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.top_cells()[0]; wide = layout.cell("sg13g2_fill_2"); narrow = layout.cell("sg13g2_fill_1"); \
		found = [inst for inst in top.each_inst() if inst.cell_index == wide.cell_index()][:1]; \
		sys.exit("no fill_2 filler") if not found else None; found[0].cell_index = narrow.cell_index(); \
		print("swapped one fill_2 for a fill_1 at", found[0].dcplx_trans.disp); layout.write(sys.argv[2])' \
		$(ECO_LAYOUT).gds $(ECO_GDS_FAULT)/6_final.gds
	@status=0; $(PYTHON_EXE) scripts/gds_layers.py --before $(call eco_layout,0).gds --after $(ECO_GDS_FAULT)/6_final.gds \
		--metal-only > $(ECO_GDS_FAULT)/gds_layers.txt 2>&1 || status=$$?; \
	tail -n 1 $(ECO_GDS_FAULT)/gds_layers.txt; \
	if [ $$status -eq 0 ]; then echo "FAULT NOT FOUND: the metal-only comparison passed a swapped filler"; exit 1; fi; \
	echo "FAULT FOUND: the metal-only comparison failed on the swapped filler, as it must"

# The last round with the flag registers cut out (eco/eco120b/cut_flag.tcl),
# proved equal to the start register by register with the scan inputs free
ECO_FLAG_REGISTERS_eco120b = 9
ECO_FLAG_PROOF = $(ECO_HOME)/round$(ECO_ROUND)/flag_proof

define eco_cut_flag
ODB_FILE=$(1) CHANGES_FILE=$(ECO_CHANGES) FLAG_REGISTERS=$(ECO_FLAG_REGISTERS_$(ECO_REVISION)) \
	CUT_ODB_FILE=$(2) $(RUN_LAYOUT) eco/eco120b/cut_flag.tcl > $(2:.odb=.log) 2>&1 \
	|| { tail -n 20 $(2:.odb=.log); exit 1; }
grep -h "FLW-0962" $(2:.odb=.log)
endef

eco-flag-proof: eco-final eco/eco120b/cut_flag.tcl flow/write_netlist.tcl
	@mkdir -p $(ECO_FLAG_PROOF)
	@rm -f $(ECO_FLAG_PROOF)/cut.odb
	@$(call eco_cut_flag,$(ECO_LAYOUT).odb,$(ECO_FLAG_PROOF)/cut.odb)
	@$(call step_proof,$(call eco_layout,0).odb,$(ECO_FLAG_PROOF)/cut.odb,$(ECO_FLAG_PROOF)/proof)

# The same proof on a copy with one existing gate of another function, which
# must end with a difference, not with a missing file or a time-out
ECO_FLAG_FAULT = $(ECO_HOME)/round$(ECO_ROUND)/flag_proof_fault

eco-flag-proof-fault: eco-final eco/eco120b/cut_flag.tcl flow/write_netlist.tcl flow/change_cell.tcl
	@mkdir -p $(ECO_FLAG_FAULT)
	@rm -f $(ECO_FLAG_FAULT)/changed.odb $(ECO_FLAG_FAULT)/cut.odb
	ODB_FILE=$(ECO_LAYOUT).odb CHANGED_ODB_FILE=$(ECO_FLAG_FAULT)/changed.odb \
		FROM_MASTER=$(FAULT_FROM) TO_MASTER=$(FAULT_TO) INSTANCE_PATTERN='$(FAULT_NAMES)' \
		$(RUN_LAYOUT) flow/change_cell.tcl > $(ECO_FLAG_FAULT)/change_cell.log 2>&1 \
		|| { tail -n 20 $(ECO_FLAG_FAULT)/change_cell.log; exit 1; }
	@grep -h "Changed " $(ECO_FLAG_FAULT)/change_cell.log
	@$(call eco_cut_flag,$(ECO_FLAG_FAULT)/changed.odb,$(ECO_FLAG_FAULT)/cut.odb)
	@status=0; \
	( $(call step_proof,$(call eco_layout,0).odb,$(ECO_FLAG_FAULT)/cut.odb,$(ECO_FLAG_FAULT)/proof) ) || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_FLAG_FAULT)/proof/eqcheck.log; then \
		echo "FAULT NOT FOUND: the flag proof of the faulty copy ended with exit $$status"; exit 1; \
	fi; \
	echo "FAULT FOUND: the flag proof failed on the faulty copy, as it must"

# Worst setup path at the slow corner and hold path at the fast one through
# each new cell and overall, on the parasitics of a sign-off run that read the
# last round's DEF (ECO_PATHS_RUN)
ECO_FLAG_PATHS = $(ECO_CHECKS)/flag_paths

define eco_flag_paths
ODB_FILE=$(ECO_LAYOUT).odb SPEF_FILE=$(ECO_PATHS_RUN)/parasitics/$(1).spef LIB_FILES="$(TIMING_LIBS_$(1))" \
	SDC_FILE=$(ECO_SDC) PCP_CLOCK_PERIOD=$(ECO_CLOCK_PERIOD) CHANGES_FILE=$(ECO_CHANGES) PATH_DELAY=$(2) \
	CELLS_FILE=$(ECO_SPARES_USED_$(ECO_REVISION)) \
	PATHS_OUT=$(ECO_FLAG_PATHS)/$(1).txt $(RUN_LAYOUT) eco/eco120b/report_flag_paths.tcl \
	> $(ECO_FLAG_PATHS)/$(1).log 2>&1 || { tail -n 20 $(ECO_FLAG_PATHS)/$(1).log; exit 1; }
cat $(ECO_FLAG_PATHS)/$(1).txt
endef

.PHONY: eco-flag-paths

eco-flag-paths: eco-final $(ECO_SDC) eco/eco120b/report_flag_paths.tcl
	@mkdir -p $(ECO_FLAG_PATHS)
	$(call check_signoff_layout,$(ECO_LAYOUT).odb,$(ECO_PATHS_RUN))
	@$(call eco_flag_paths,slow_1p08V_125C,max)
	@$(call eco_flag_paths,fast_1p32V_m40C,min)

# Sign-off's equivalence checks on a copy whose flag is taken from bit 11 of
# each bank's CAL word (eco/eco120b/flag_bit11.tcl); both must fail
ECO_EQUIV_FAULT = $(ECO_HOME)/round$(ECO_ROUND)/equiv_fault

# eco120m's copy sets STATUS.BAD from LSAT's event (eco/eco120m/bad_from_lsat.tcl)
ECO_EQUIV_FAULT_SCRIPT_eco120b = eco/eco120b/flag_bit11.tcl
ECO_EQUIV_FAULT_SCRIPT_eco120m = eco/eco120m/bad_from_lsat.tcl
ECO_EQUIV_FAULT_SCRIPT = $(ECO_EQUIV_FAULT_SCRIPT_$(ECO_REVISION))

eco-equiv-fault: eco-final $(ECO_EQUIV_FAULT_SCRIPT) $(ECO_SDC) $(ECO_SYNTH_$(ECO_REVISION))
	@mkdir -p $(ECO_EQUIV_FAULT)
	@rm -f $(ECO_EQUIV_FAULT)/6_final.def
	ODB_FILE=$(ECO_LAYOUT).odb FAULT_DEF_FILE=$(ECO_EQUIV_FAULT)/6_final.def \
		$(RUN_LAYOUT) $(ECO_EQUIV_FAULT_SCRIPT) > $(ECO_EQUIV_FAULT)/fault.log 2>&1 \
		|| { tail -n 20 $(ECO_EQUIV_FAULT)/fault.log; exit 1; }
	@grep -h "FLW-0965" $(ECO_EQUIV_FAULT)/fault.log
	@status=0; \
	signoff run $(ECO_CONFIG) --only equiv,rtl -j $(ECO_JOBS) -D eco_def=$(ECO_EQUIV_FAULT)/6_final.def \
		--out $(ECO_EQUIV_FAULT)/signoff > $(ECO_EQUIV_FAULT)/signoff.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR) " $(ECO_EQUIV_FAULT)/signoff.log; \
	if grep -q "^FAIL  equiv" $(ECO_EQUIV_FAULT)/signoff.log && grep -q "^FAIL  rtl" $(ECO_EQUIV_FAULT)/signoff.log; then \
		echo "FAULT FOUND: sign-off's equiv and rtl checks failed on the faulty copy, as they must"; \
	else \
		echo "FAULT NOT FOUND: sign-off's equiv and rtl checks on the faulty copy (exit $$status)"; exit 1; \
	fi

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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

.PHONY: eco-scan-shift-fault eco-spare-check eco-spare-check-fault eco-spare-proof eco-spare-proof-fault spare-map

# The scan shift on a copy of the last round's netlist in which one ordinary
# flop is taken out of its chain (the next flop takes its scan input), which
# must fail while the unused spares are left out
ECO_SCAN_FAULT = $(ECO_CHECKS)/scan_shift_fault

eco-scan-shift-fault: eco-final
	@mkdir -p $(ECO_SCAN_FAULT)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"sg13g2_sdfrbpq_\d\s+(\\?u_regs\S+)\s*\((.*?)\);", text, re.S); \
		pins = dict(re.findall(r"\.(\w+)\((\\?\S+?\s?)\)", match.group(2))); \
		text, count = re.subn(re.escape(".SCD(" + pins["Q"] + ")"), lambda found: ".SCD(" + pins["SCD"] + ")", text, count=1); \
		sys.exit("no scan link after " + match.group(1)) if count != 1 else None; \
		place = text.index(match.group(0)); \
		text = text[:place] + match.group(0).replace(".SCD(" + pins["SCD"] + ")", ".SCD(" + pins["Q"] + ")") \
			+ text[place + len(match.group(0)):]; \
		print("took", match.group(1), "out of its chain"); open(sys.argv[2], "w").write(text)' \
		$(ECO_FINAL)/6_final.v $(ECO_SCAN_FAULT)/6_final.v
	@status=0; $(PYTHON) scripts/scan_shift.py --netlist $(ECO_SCAN_FAULT)/6_final.v --out $(ECO_SCAN_FAULT)/run \
		--threads $(ECO_JOBS) > $(ECO_SCAN_FAULT)/scan_shift.log 2>&1 || status=$$?; \
	grep -E "^(left out|SCAN SHIFT)" $(ECO_SCAN_FAULT)/scan_shift.log; \
	if [ $$status -eq 0 ] || ! grep -q "1 scan flops in no chain" $(ECO_SCAN_FAULT)/scan_shift.log; then \
		echo "FAULT NOT FOUND: the scan shift passed a flop out of its chain"; exit 1; \
	fi; \
	echo "FAULT FOUND: the scan shift failed on the flop out of its chain, as it must"

# Every spare output drives nothing and every spare input is on a spare tie
# net (scripts/check_spares.py), on the last round's routed netlist
eco-spare-check: eco-final
	$(PYTHON) scripts/check_spares.py --netlist $(ECO_FINAL)/6_final.v

# The same check on a copy in which one spare inverter drives a live net
ECO_SPARE_FAULT = $(ECO_CHECKS)/spare_fault

eco-spare-check-fault: eco-final
	@mkdir -p $(ECO_SPARE_FAULT)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		live = re.search(r"sg13g2_nand2_1\s+(?!spare_)\S+\s*\(.*?\.Y\((\\?\S+?\s?)\)", text, re.S).group(1); \
		match = re.search(r"(sg13g2_inv_1\s+(spare_\S+)\s*\()(.*?)(\);)", text, re.S); \
		body = re.sub(r"\s*\.Y\(\s*\),?", "", match.group(3)).rstrip().rstrip(","); \
		print("joined", match.group(2) + "/Y", "to", live.strip()); \
		open(sys.argv[2], "w").write(text[:match.start()] + match.group(1) + body + ",\n    .Y(" + live + "));" + text[match.end():])' \
		$(ECO_FINAL)/6_final.v $(ECO_SPARE_FAULT)/6_final.v
	@status=0; $(PYTHON) scripts/check_spares.py --netlist $(ECO_SPARE_FAULT)/6_final.v || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAULT NOT FOUND: the spare check passed a spare that drives a live net"; exit 1; fi; \
	echo "FAULT FOUND: the spare check failed on the spare that drives a live net, as it must"

# The last round with its spares removed (eco/eco120s/cut_spares.tcl), proved
# equal to the round's start register by register
ECO_SPARE_PROOF = $(ECO_HOME)/round$(ECO_ROUND)/spare_proof

define eco_cut_spares
ODB_FILE=$(1) CUT_ODB_FILE=$(2) $(RUN_LAYOUT) eco/eco120s/cut_spares.tcl > $(2:.odb=.log) 2>&1 \
	|| { tail -n 20 $(2:.odb=.log); exit 1; }
grep -h "FLW-0952" $(2:.odb=.log)
endef

eco-spare-proof: eco-final eco/eco120s/cut_spares.tcl flow/write_netlist.tcl
	@mkdir -p $(ECO_SPARE_PROOF)
	@rm -f $(ECO_SPARE_PROOF)/cut.odb
	@$(call eco_cut_spares,$(ECO_LAYOUT).odb,$(ECO_SPARE_PROOF)/cut.odb)
	@$(call step_proof,$(call eco_layout,0).odb,$(ECO_SPARE_PROOF)/cut.odb,$(ECO_SPARE_PROOF)/proof)

# The same proof on a copy with one existing gate of another function, which
# must end with a difference
ECO_SPARE_PROOF_FAULT = $(ECO_HOME)/round$(ECO_ROUND)/spare_proof_fault

eco-spare-proof-fault: eco-final eco/eco120s/cut_spares.tcl flow/write_netlist.tcl flow/change_cell.tcl
	@mkdir -p $(ECO_SPARE_PROOF_FAULT)
	@rm -f $(ECO_SPARE_PROOF_FAULT)/changed.odb $(ECO_SPARE_PROOF_FAULT)/cut.odb
	ODB_FILE=$(ECO_LAYOUT).odb CHANGED_ODB_FILE=$(ECO_SPARE_PROOF_FAULT)/changed.odb \
		FROM_MASTER=$(FAULT_FROM) TO_MASTER=$(FAULT_TO) INSTANCE_PATTERN='$(FAULT_NAMES)' \
		$(RUN_LAYOUT) flow/change_cell.tcl > $(ECO_SPARE_PROOF_FAULT)/change_cell.log 2>&1 \
		|| { tail -n 20 $(ECO_SPARE_PROOF_FAULT)/change_cell.log; exit 1; }
	@grep -h "Changed " $(ECO_SPARE_PROOF_FAULT)/change_cell.log
	@$(call eco_cut_spares,$(ECO_SPARE_PROOF_FAULT)/changed.odb,$(ECO_SPARE_PROOF_FAULT)/cut.odb)
	@status=0; \
	( $(call step_proof,$(call eco_layout,0).odb,$(ECO_SPARE_PROOF_FAULT)/cut.odb,$(ECO_SPARE_PROOF_FAULT)/proof) ) \
		|| status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_SPARE_PROOF_FAULT)/proof/eqcheck.log; then \
		echo "FAULT NOT FOUND: the spare proof of the faulty copy ended with exit $$status"; exit 1; \
	fi; \
	echo "FAULT FOUND: the spare proof failed on the faulty copy, as it must"

# Picture of the spare groups over the die, with the group table and each
# kind's largest distance to any standard cell (scripts/spare_map.py). A
# revision that uses spares lists them in ECO_SPARES_USED, drawn in red.
SPARE_MAP = $(ECO_CHECKS)/spare_map

spare-map: eco-final
	@mkdir -p $(SPARE_MAP)
	$(PYTHON_EXE) scripts/spare_map.py --def $(ECO_FINAL)/6_final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
		$(if $(ECO_SPARES_USED_$(ECO_REVISION)),--used $(ECO_SPARES_USED_$(ECO_REVISION))) \
		--image $(SPARE_MAP)/spares.png --table $(SPARE_MAP)/spares.txt

# ------------------------------------------------------------------------------
# STATUS.BAD
# ------------------------------------------------------------------------------

.PHONY: eco-bad-proof eco-bad-proof-fault

# The spares that the metal-only round used (its spares_used.txt), drawn red
# by make spare-map
ECO_SPARES_USED_eco120m = $(ECO_HOME_eco120m)/round1/spares_used.txt
ECO_BAD_REGISTERS       = 3
ECO_BAD_PROOF           = $(ECO_HOME)/round$(ECO_ROUND)/bad_proof

# Arguments: database, copy
define eco_cut_bad
ODB_FILE=$(1) SPARES_FILE=$(ECO_SPARES_USED_eco120m) BAD_REGISTERS=$(ECO_BAD_REGISTERS) CUT_ODB_FILE=$(2) \
	$(RUN_LAYOUT) eco/eco120m/cut_bad.tcl > $(2:.odb=.log) 2>&1 || { tail -n 20 $(2:.odb=.log); exit 1; }
grep -h "FLW-0932" $(2:.odb=.log)
endef

# The last round with STATUS.BAD's output tied to 0 and its three flip-flops
# cut out, proved equal to the start with the same three spares removed
eco-bad-proof: eco-final eco/eco120m/cut_bad.tcl flow/write_netlist.tcl
	@mkdir -p $(ECO_BAD_PROOF)
	@rm -f $(ECO_BAD_PROOF)/cut.odb $(ECO_BAD_PROOF)/start.odb
	@$(call eco_cut_bad,$(ECO_LAYOUT).odb,$(ECO_BAD_PROOF)/cut.odb)
	@$(call eco_cut_bad,$(call eco_layout,0).odb,$(ECO_BAD_PROOF)/start.odb)
	@$(call step_proof,$(ECO_BAD_PROOF)/start.odb,$(ECO_BAD_PROOF)/cut.odb,$(ECO_BAD_PROOF)/proof)

# The same proof on a copy with one existing gate of another function, which
# must end with a difference
ECO_BAD_PROOF_FAULT = $(ECO_HOME)/round$(ECO_ROUND)/bad_proof_fault

eco-bad-proof-fault: eco-final eco/eco120m/cut_bad.tcl flow/write_netlist.tcl flow/change_cell.tcl
	@mkdir -p $(ECO_BAD_PROOF_FAULT)
	@rm -f $(ECO_BAD_PROOF_FAULT)/changed.odb $(ECO_BAD_PROOF_FAULT)/cut.odb $(ECO_BAD_PROOF_FAULT)/start.odb
	ODB_FILE=$(ECO_LAYOUT).odb CHANGED_ODB_FILE=$(ECO_BAD_PROOF_FAULT)/changed.odb \
		FROM_MASTER=$(FAULT_FROM) TO_MASTER=$(FAULT_TO) INSTANCE_PATTERN='$(FAULT_NAMES)' \
		$(RUN_LAYOUT) flow/change_cell.tcl > $(ECO_BAD_PROOF_FAULT)/change_cell.log 2>&1 \
		|| { tail -n 20 $(ECO_BAD_PROOF_FAULT)/change_cell.log; exit 1; }
	@grep -h "Changed " $(ECO_BAD_PROOF_FAULT)/change_cell.log
	@$(call eco_cut_bad,$(ECO_BAD_PROOF_FAULT)/changed.odb,$(ECO_BAD_PROOF_FAULT)/cut.odb)
	@$(call eco_cut_bad,$(call eco_layout,0).odb,$(ECO_BAD_PROOF_FAULT)/start.odb)
	@status=0; \
	( $(call step_proof,$(ECO_BAD_PROOF_FAULT)/start.odb,$(ECO_BAD_PROOF_FAULT)/cut.odb,$(ECO_BAD_PROOF_FAULT)/proof) ) \
		|| status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_BAD_PROOF_FAULT)/proof/eqcheck.log; then \
		echo "FAULT NOT FOUND: the STATUS.BAD proof of the faulty copy ended with exit $$status"; exit 1; \
	fi; \
	echo "FAULT FOUND: the STATUS.BAD proof failed on the faulty copy, as it must"


# The insertion-delay check on a copy of the last round's DEF in which one
# ordinary flop's clock pin is moved to a spare tie net, on copies of the
# sign-off run's parasitics; it must fail while the unused spares are left out
ECO_INSERTION_FAULT = $(ECO_CHECKS)/insertion_fault

.PHONY: eco-insertion-delay-fault

eco-insertion-delay-fault: eco-final
	@rm -rf $(ECO_INSERTION_FAULT) && mkdir -p $(ECO_INSERTION_FAULT)/layout $(ECO_INSERTION_FAULT)/run/parasitics
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		nets = text.index("\nNETS "); \
		match = re.compile(r"\( (u_regs\S+) CLK \)").search(text, nets); \
		tie = re.compile(r"\n *- spare_00_lo_0 ").search(text, nets); \
		sys.exit("no register clock pin or spare tie net") if not match or not tie else None; \
		pin = match.group(0); print("moved", match.group(1) + "/CLK", "to spare_00_lo_0"); \
		text = text[:match.start()] + text[match.end():]; tie = re.compile(r"\n *- spare_00_lo_0 ").search(text, nets); \
		open(sys.argv[2], "w").write(text[:tie.end()] + pin + " " + text[tie.end():])' \
		$(ECO_FINAL)/6_final.def $(ECO_INSERTION_FAULT)/layout/6_final.def
	@cp $(ECO_SIGNOFF_RUN)/parasitics/*.spef $(ECO_INSERTION_FAULT)/run/parasitics/
	@touch $(ECO_INSERTION_FAULT)/run/parasitics/*.spef
	@status=0; $(MAKE) --no-print-directory insertion-delay FLOW_RESULTS=$(ECO_INSERTION_FAULT)/layout \
		SIGNOFF_FULL=$(ECO_INSERTION_FAULT)/run INSERTION_OUT=$(ECO_INSERTION_FAULT)/out \
		PCP_CLOCK_PERIOD=$(ECO_CLOCK_PERIOD) > $(ECO_INSERTION_FAULT)/insertion_delay.log 2>&1 || status=$$?; \
	grep -h "unused spare\|without a clock\|^INSERTION DELAY .*\(PASS\|FAIL\)" $(ECO_INSERTION_FAULT)/out/*.log | head -n 6; \
	if [ $$status -eq 0 ] || ! grep -q "sinks without a clock arrival" $(ECO_INSERTION_FAULT)/out/*.log; then \
		echo "FAULT NOT FOUND: the insertion-delay check passed a flop without a clock"; exit 1; \
	fi; \
	echo "FAULT FOUND: the insertion-delay check failed on the flop without a clock, as it must"
