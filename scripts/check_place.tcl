# ==============================================================================
# check_place.tcl: placed layout against the flow's stop rules
# ==============================================================================

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every query of the constraints must find at least one object
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}
foreach query $::unmatched {
    lappend faults "constraint that matches nothing: $query"
}

# Every endpoint timed, every register clocked, no loop
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split [string trim $setup_report] "\n"] {
    lappend faults "timing: [string trim $line]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend faults "macro: none found"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        lappend faults "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro: $name is turned ([$macro getOrient])"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set next [$other getBBox]
        if {min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
            && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
            lappend faults "macro: $name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin on a net of its kind, and each grid whole and pinned
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "supply: no net $name"
        continue
    }
    if {![llength [$net getBTerms]]} {
        lappend faults "supply: $name has no block pin"
    }
    if {[catch {check_power_grid -net $name -floorplanning} whole] || !$whole} {
        lappend faults "supply: the grid of $name is not connected"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach fault $faults {
    puts "CHECK PLACE: $fault"
}
if {[llength $faults]} {
    puts "CHECK PLACE FAILED: [llength $faults] faults in $::env(ODB_FILE) with $::env(CHECK_SDC)"
    exit 1
}
puts "CHECK PLACE PASSED: $::env(ODB_FILE) with $::env(CHECK_SDC)"
