# ==============================================================================
# report_flag_paths.tcl: worst paths through the flag's new cells
# ==============================================================================

# One corner a session, as sign-off times: LIB_FILES, ODB_FILE, SPEF_FILE,
# SDC_FILE with PCP_CLOCK_PERIOD, CHANGES_FILE (the round's added cells) or
# CELLS_FILE (cell names, one a line, such as the spares that a metal-only
# round used), PATH_DELAY (max or min) and PATHS_OUT.

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(SPEF_FILE)

set side $::env(PATH_DELAY)
set out [open $::env(PATHS_OUT) w]

# Worst path overall
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set worst [worst_of [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
puts $out [format "Worst %s path overall: slack %.3f ns, %s to %s" $side [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
puts $out ""

# Worst path through each new cell's output, or into a new flip-flop
puts $out [format "%-44s %-18s %9s  %s" "Cell" "Master" "Slack" "Path"]
set cells_file [expr {[info exists ::env(CELLS_FILE)] && $::env(CELLS_FILE) ne "" ? $::env(CELLS_FILE) : ""}]
set changes [open [expr {$cells_file ne "" ? $cells_file : $::env(CHANGES_FILE)}]]
set count 0
while {[gets $changes line] >= 0} {
    if {$cells_file ne ""} {
        set kind added
        set name [string trim $line]
    } else {
        lassign $line kind name
    }
    if {$kind ne "added" || $name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[string match "sg13g2_tie*" $master]} {
        continue
    }
    set paths [list [worst_of [find_timing_paths -path_delay $side -through $pins -group_path_count 1 \
        -endpoint_path_count 1]]]
    if {[string match "sg13g2_sdfrbp*" $master]} {
        lappend paths [worst_of [find_timing_paths -path_delay $side -to [get_pins $name/D] -group_path_count 1]]
    }
    foreach path $paths {
        if {$path eq ""} {
            continue
        }
        puts $out [format "%-44s %-18s %9.3f  %s to %s" $name $master [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        incr count
    }
}
close $changes
close $out
if {!$count} {
    utl::error FLW 995 "No path through the listed cells."
}
