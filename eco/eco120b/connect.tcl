# ==============================================================================
# connect.tcl: procedures of the functional ECO's edits
# ==============================================================================

# Every net that an edit joins keeps at most this many loads, the kit's
# fan-out limit
set ::eco_max_loads 8
set ::eco_touched {}
set ::eco_cells {}

proc eco_log {text} {
    puts $::eco_edits $text
}

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_um {dbu} {
    return [expr {double($dbu) / [[eco_block] getDbUnitsPerMicron]}]
}

proc eco_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "No instance $name."
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 981 "[$inst getName]/$pin is not connected."
    }
    return $net
}

proc eco_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    utl::error FLW 994 "[$inst getName] has no output."
}

proc eco_loads {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc eco_driver {net} {
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
        return "NULL"
    }
    return [$term getInst]
}

# Distance from a point to the nearest pin of a net
proc eco_net_distance {net xy} {
    set best ""
    foreach term [$net getITerms] {
        set distance [eco_distance [eco_xy [$term getInst]] $xy]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc eco_is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc eco_inverts {inst} {
    return [string match "sg13g2_inv_*" [[$inst getMaster] getName]]
}

# Nets of the repeater tree that carries a net's signal, each with its
# polarity against that net (0 equal, 1 inverted)
proc eco_tree {net} {
    set parity 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_is_repeater $driver]} {
            break
        }
        set parity [expr {$parity ^ [eco_inverts $driver]}]
        set net [[$driver findITerm A] getNet]
    }
    set tree {}
    set queue [list [list $net $parity]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item node node_parity
        lappend tree $item
        foreach term [$node getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || ![eco_is_repeater $inst] || [[$term getMTerm] getName] ne "A"} {
                continue
            }
            set out [[$inst findITerm [expr {[eco_inverts $inst] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                lappend queue [list $out [expr {$node_parity ^ [eco_inverts $inst]}]]
            }
        }
    }
    return $tree
}

# A net of the signal's tree for a new load near xy, with room for it: the
# nearest of the wanted polarity (against net) within reach, else an inverter
# on the nearest of the other polarity, else the nearest of the wanted one.
proc eco_tap {net xy reach name {want 0}} {
    set same {}
    set other {}
    foreach item [eco_tree $net] {
        lassign $item node parity
        if {[eco_loads $node] >= $::eco_max_loads} {
            continue
        }
        lappend [expr {$parity != $want ? "other" : "same"}] [list [eco_net_distance $node $xy] $node]
    }
    set same [lsort -integer -index 0 $same]
    set other [lsort -integer -index 0 $other]
    set limit [expr {$reach * [[eco_block] getDbUnitsPerMicron]}]
    if {[llength $same] && [lindex $same 0 0] <= $limit} {
        return [lindex $same 0 1]
    }
    if {[llength $other]} {
        set inverter [eco_cell sg13g2_inv_1 $name $xy]
        eco_join [$inverter findITerm A] [lindex $other 0 1]
        set out [eco_net ${name}_y]
        eco_join [$inverter findITerm Y] $out
        return $out
    }
    if {[llength $same]} {
        return [lindex $same 0 1]
    }
    utl::error FLW 982 "No net of [$net getName]'s tree has room for $name."
}

# A new cell, placed at xy for the legalizer; the stage keeps it from repair
proc eco_cell {master name xy} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 983 "No master $master."
    }
    set inst [odb::dbInst_create [eco_block] $cell $name]
    if {$inst eq "NULL"} {
        utl::error FLW 984 "Cannot create $name."
    }
    $inst setOrient R0
    $inst setLocation [expr {[lindex $xy 0] - [$cell getWidth] / 2}] [expr {[lindex $xy 1] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    eco_log [format "added %s %s at (%.2f, %.2f)" $name $master [eco_um [lindex $xy 0]] [eco_um [lindex $xy 1]]]
    return $inst
}

proc eco_net {name} {
    set net [odb::dbNet_create [eco_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 985 "Cannot create net $name."
    }
    eco_log "net $name"
    return $net
}

proc eco_join {term net} {
    $term connect $net
    lappend ::eco_touched $net
    eco_log "joined [$net getName] [[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc eco_cut {term} {
    set net [$term getNet]
    eco_log "cut [$net getName] [[$term getInst] getName]/[[$term getMTerm] getName]"
    $term disconnect
    lappend ::eco_touched $net
    return $net
}

# Nearest net with room among a list, by its pins' distance to xy
proc eco_nearest {nets xy} {
    set best ""
    foreach net $nets {
        if {[eco_loads $net] >= $::eco_max_loads} {
            continue
        }
        set distance [eco_net_distance $net $xy]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return $best
}

# Every joined net within the limit, or the stage stops before routing
proc eco_check_loads {} {
    set over 0
    foreach net [lsort -unique $::eco_touched] {
        if {[eco_loads $net] > $::eco_max_loads} {
            utl::warn FLW 986 "[$net getName] drives [eco_loads $net] loads."
            incr over
        }
    }
    if {$over} {
        utl::error FLW 987 "$over joined nets over $::eco_max_loads loads."
    }
    utl::info FLW 988 "Joined nets: [llength [lsort -unique $::eco_touched]], none over $::eco_max_loads loads."
}
