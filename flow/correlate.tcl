# ==============================================================================
# correlate.tcl: routed timing at one corner, as sign-off reads it
# ==============================================================================

# ------------------------------------------------------------------------------
# Corner, design and parasitics
# ------------------------------------------------------------------------------

# One corner a session, with that corner's libraries alone, as sign-off times
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

source flow/annotation.tcl
check_annotation $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets read clock arrivals while the SDC is sourced, and the timer
# keeps each net's reduced model from then on, so the SPEF is read again after.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

puts "Corner $::env(CORNER), parasitics $::env(SPEF_FILE)"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts [format "Mean clock arrival: clk %.4f ns, clk_axi %.4f ns" \
          [mean_clock_arrival clk] [mean_clock_arrival clk_axi]]

# Worst slack of every endpoint, in ns
set slacks [open $::env(SLACK_FILE) w]
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        puts $slacks [format "%s\t%s\t%.6f" $side [get_full_name [get_property $path endpoint]] \
                          [get_property $path slack]]
    }
}
close $slacks
