# ==============================================================================
# report_paths.tcl: an ECO round's failing setup endpoints by group, and each
# group's worst path stage by stage
# ==============================================================================

# One corner a session, as sign-off times: LIB_FILES, ODB_FILE, SPEF_FILE (that
# corner's sign-off parasitics of the layout), SDC_FILE with PCP_CLOCK_PERIOD.
# PATHS_OUT names the report. A stage's row gives the cell, its delay, the
# arrival, and at each cell input the routed length of the net that feeds it,
# the net's fan-out and the distance from the driving pin to that input.

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
read_spef $::env(SPEF_FILE)
source flow/annotation.tcl
check_annotation $::env(SPEF_FILE)

# The port budgets read clock arrivals while the SDC is sourced, so the SPEF is
# read again after it (as flow/correlate.tcl does)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# An endpoint joins the first group whose pattern matches its name
set groups {
    window_sums {^g_lane\[[0-9]+\]\.u_lane\.(edge|centre)_sum}
    pileup      {^u_pileup\.}
    registers   {^u_regs\.}
    other       {.}
}
proc endpoint_group {name} {
    foreach {group pattern} $::groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set out [open $::env(PATHS_OUT) w]
set dbu [$block getDbUnitsPerMicron]

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.2]
set failing [lmap path $ends { if {[get_property $path slack] >= 0.0} continue; set path }]
set worst_slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
set tns 0.0
foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
}
puts $out "Clock period of clk: [get_property [get_clocks clk] period] ns"
puts $out "Worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 4] ns"
puts $out [format "Total negative setup slack: %.4f ns" $tns]
puts $out "Failing setup endpoints: [llength $failing]"
puts $out "Endpoints under +0.1 ns: [llength [lmap p $ends { if {[get_property $p slack] >= 0.1} continue; set p }]]"
puts $out "Endpoints under +0.2 ns: [llength $ends]"
puts $out ""

set worst {}
set counts {}
set near {}
foreach path $ends {
    set group [endpoint_group [get_full_name [get_property $path endpoint]]]
    dict incr near $group
    if {![dict exists $worst $group]} {
        dict set worst $group $path
    }
}
puts $out "Failing endpoints (slack ns, group, endpoint, startpoint)"
foreach path $failing {
    set endpoint [get_full_name [get_property $path endpoint]]
    set group [endpoint_group $endpoint]
    dict incr counts $group
    puts $out [format "  %8.4f  %-12s %s <- %s" [get_property $path slack] $group $endpoint \
                   [get_full_name [get_property $path startpoint]]]
}
puts $out ""
puts $out "Groups (failing endpoints, endpoints under +0.2 ns, worst slack ns)"
foreach {group pattern} $groups {
    if {[dict exists $worst $group]} {
        puts $out [format "  %-12s %3d  %3d  %8.4f" $group [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}] \
                       [dict get $near $group] [get_property [dict get $worst $group] slack]]
    }
}

# ------------------------------------------------------------------------------
# Worst path of each group, stage by stage, among the endpoints under +0.2 ns
# ------------------------------------------------------------------------------

proc pin_xy {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        return {}
    }
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc stage_table {path} {
    global out block dbu
    puts $out [format "  %-58s %-22s %7s %7s %4s %8s %8s" point cell "incr" arrival fo "wire_um" "dist_um"]
    set previous_arrival ""
    set driver_xy {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        set incr [expr {$previous_arrival eq "" ? 0.0 : $arrival - $previous_arrival}]
        set previous_arrival $arrival
        set term [sta::sta_to_db_pin $pin]
        set master "-"
        set fanout ""
        set wire ""
        set distance ""
        if {$term ne "NULL" && $term ne ""} {
            set master [[[$term getInst] getMaster] getName]
            set net [$term getNet]
            if {[$term isOutputSignal]} {
                set driver_xy [pin_xy $pin]
            } elseif {$net ne "NULL"} {
                set fanout [expr {[llength [$net getITerms]] - 1}]
                set routed [$net getWire]
                set wire [expr {$routed eq "NULL" ? "none" : [format %.1f [expr {double([$routed getLength]) / $dbu}]]}]
                if {[llength $driver_xy]} {
                    lassign $driver_xy dx dy
                    lassign [pin_xy $pin] lx ly
                    set distance [format %.1f [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]]
                }
            }
        }
        puts $out [format "  %-58s %-22s %7.3f %7.3f %4s %8s %8s" $name $master $incr $arrival $fanout $wire $distance]
    }
}

foreach {group pattern} $groups {
    if {![dict exists $worst $group]} {
        continue
    }
    set path [dict get $worst $group]
    set endpoint [get_property $path endpoint]
    puts $out ""
    puts $out "Worst path of $group: slack [format %.4f [get_property $path slack]] ns"
    stage_table $path
    puts $out ""
    with_output_to_variable text {
        report_checks -path_delay max -to $endpoint -fields {slew cap fanout} -digits 3
    }
    puts $out $text
}
close $out
puts "Paths written to $::env(PATHS_OUT)"
