# ==============================================================================
# round1.tcl: round 1 of the 130 MHz grade, weak drivers on long and
# wide nets along the failing setup paths
# ==============================================================================

# Sourced by flow/post_route.tcl on the 120 MHz revision's released layout,
# after global_route -start_incremental, with sign-off's parasitics of that
# layout and the grade's functional constraints loaded. The stage then repairs
# what still fails, legalizes the resized cells with every other cell locked,
# and routes only the nets whose cells changed.
#
# Cause, from round 0 of the grade (its record reads each group's worst path
# stage by stage): every failing group starts with drivers of the smallest
# size on nets of a hundred microns or more, or with five loads or more.
#   - u_window's centre registers into both lanes' sums: three sg13g2_inv_1 in
#     a row drive 222, 171 and 321 um with six loads each, 1.35 ns of the path.
#   - The register bank's read data: two sg13g2_inv_1 drive 532 and 742 um,
#     1.15 ns.
#   - u_pileup's rate path from factor_e: two sg13g2_buf_1 drive eight loads
#     each over about 100 um, 0.69 ns.
# The round sizes cells along the failing paths, and does nothing else: no
# cell is added, removed or moved, and no net changes its pins.
#
# Which endpoints: every setup endpoint whose slack is below the stage's setup
# margin, which the record derives from the router's timing against
# sign-off's (make correlate). The round first lists, for the record, the
# drivers of drive strength 1 on the worst path to each such endpoint whose
# output net is routed over at least driver_wire_um or has at least
# driver_fanout loads. The choice of sizes is then left to repair_timing,
# restricted to sizing (no buffering, cloning, pin swaps or cell moves): it times each
# change with the loads that a larger input puts on the stage before, which a
# choice cell by cell does not see, and it may also size a load down.

source eco/eco130/path_cells.tcl

set ::driver_wire_um 100.0
set ::driver_fanout  5

# The round runs in a procedure of its own, since flow/post_route.tcl sources
# it inside the stage; its variables stay local.
proc eco130_round1 {} {
    set margin $::env(POST_ROUTE_SETUP_MARGIN)
    set block [ord::get_db_block]
    set record [open $::env(POST_ROUTE_OUTPUT)/round_cells.txt w]
    lassign [eco_setup_figure] wns tns
    puts $record [format "start: worst setup slack %.4f ns, total %.4f ns, hold %.4f ns" $wns $tns [eco_hold_figure]]

    set paths [eco_failing_paths $margin]
    utl::info FLW 980 "Round 1: [llength $paths] endpoints below the setup margin of $margin ns."
    set seen {}
    set candidates {}
    foreach path $paths {
        foreach row [eco_path_drivers $path] {
            lassign $row name master pin delay length fanout
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[eco_strength $master] == 1 && ($length >= $::driver_wire_um || $fanout >= $::driver_fanout)} {
                lappend candidates [list $name $master $delay $length $fanout \
                                        [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    utl::info FLW 981 "Round 1: [llength $candidates] weak drivers on long or wide nets."

    foreach candidate $candidates {
        lassign $candidate name master delay length fanout endpoint
        puts $record [format "weak %-24s %-18s stage %.3f ns, wire %6.1f um, fan-out %2d, on the path to %s" \
                          $name $master $delay $length $fanout $endpoint]
    }

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning -skip_pin_swap -skip_last_gasp -verbose
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
            incr resized
            puts $record [format "sized %-24s %-18s -> %s" $name [dict get $masters $name] $master]
        }
    }
    lassign [eco_setup_figure] wns tns
    puts $record [format "end: worst setup slack %.4f ns, total %.4f ns, hold %.4f ns" $wns $tns [eco_hold_figure]]
    close $record
    utl::info FLW 982 "Round 1: $resized cells sized; worst setup slack [format %.4f $wns] ns."
}

eco130_round1
