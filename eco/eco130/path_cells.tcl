# ==============================================================================
# path_cells.tcl: the cells along failing setup paths, for the rounds of the
# 130 MHz grade
# ==============================================================================

# Sourced by a round's script inside flow/post_route.tcl, with sign-off's
# parasitics and the grade's functional constraints loaded. Names are kept in
# '::' variables, since the stage sources hook scripts inside a procedure.

# The worst path to each setup endpoint whose slack is below the margin, worst
# first
proc eco_failing_paths {margin} {
    find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$margin - 1e-6}]
}

# One row for each driving pin along a path: instance, master, output pin,
# the stage's delay in ns (the cell's delay with the wire after it), the
# routed length of its output net in um and that net's fan-out. Ports and the
# path's startpoint register are left out, and so is any clock pin.
proc eco_path_drivers {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    set points [get_property $path points]
    set count [llength $points]
    for {set i 1} {$i < $count - 1} {incr i} {
        set point [lindex $points $i]
        set term [sta::sta_to_db_pin [get_property $point pin]]
        if {$term eq "NULL" || $term eq "" || ![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        # The stage runs from this cell's input (point i-1) to the next cell's
        # input (point i+1)
        set delay [expr {[get_property [lindex $points [expr {$i + 1}]] arrival]
                         - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        set net [$term getNet]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
        set fanout [expr {[llength [$net getITerms]] - 1}]
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [[$term getMTerm] getName] \
                          $delay $length $fanout]
    }
    return $rows
}

# The masters of a cell's family (sg13g2_inv_1, _2, _4 ...) that the flow may
# use, by drive strength
proc eco_family {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> stem strength]} {
        return [list $master]
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${stem}_*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name -> size] && ![get_property $cell dont_use]} {
            dict set sizes $size $name
        }
    }
    lmap size [lsort -integer [dict keys $sizes]] { dict get $sizes $size }
}

# The drive strength in a master's name
proc eco_strength {master} {
    if {[regexp {_([0-9]+)$} $master -> strength]} {
        return $strength
    }
    return 0
}

# Setup figure of the whole block, worst over the loaded corners: worst slack
# and total negative slack, in ns
proc eco_setup_figure {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

# Hold figure of the whole block: worst hold slack over the loaded corners
proc eco_hold_figure {} {
    sta::time_sta_ui [sta::worst_slack_cmd min]
}
