# ==============================================================================
# report_stage.tcl: functional slack of a saved stage at both corners
# ==============================================================================

set stage $::env(STAGE)
set behind_tree [expr {[string index $stage 0] >= 4}]
set routed      [expr {[string index $stage 0] >= 5}]

# ------------------------------------------------------------------------------
# Corners and design
# ------------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(ODB_FILE)

# Port budgets count from the mean clock arrival once the tree is built
if {$behind_tree} {
    set ::clock_tree_built 1
}
# The compact derivative's settings name its own functional constraints
if {[info exists ::env(PCP_FUNC_SDC)]} {
    read_sdc $::env(PCP_FUNC_SDC)
} else {
    read_sdc constraints/pcp_func.sdc
}
if {$behind_tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are timed on their global routes. The router's own extraction
# read the clock tree some 0.6 ns faster than sign-off's extraction does, and
# hold 0.3 ns worse, where the estimates from global routes came within 0.2 ns
# of sign-off's setup slack and 0.06 ns of its hold slack. Sign-off's own run
# judges the final layout.
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

puts "Stage $stage, clk period [get_property [get_clocks clk] period]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    puts "Setup and hold at the $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 3
    report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay max -corner slow -path_group clk -fields {fanout cap slew}
report_design_area
if {$behind_tree} {
    report_clock_latency -corner slow -digits 3
    report_clock_skew -setup -corner slow -digits 3
    report_clock_skew -hold -corner fast -digits 3
    foreach corner {slow fast} {
        puts [format "Mean clock arrival at the %s corner: clk %.3f ns, clk_axi %.3f ns" $corner \
                  [mean_clock_arrival clk $corner] [mean_clock_arrival clk_axi $corner]]
    }
}
