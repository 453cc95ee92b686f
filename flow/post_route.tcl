# ==============================================================================
# post_route.tcl: timing repair and incremental routing of a routed block
# ==============================================================================

set output $::env(POST_ROUTE_OUTPUT)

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
read_db $::env(POST_ROUTE_INPUT)
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Sign-off's own extraction of the input layout, one file for each corner. The
# router's extraction reads short nets heavier than sign-off's does, which
# would cost setup slack that sign-off does not see. Nets that the repair
# changes are estimated by the router until they are extracted.
proc read_parasitics {slow fast} {
    read_spef -corner slow $slow
    read_spef -corner fast $fast
}
set parasitics $::env(POST_ROUTE_PARASITICS)
read_parasitics $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef
source flow/annotation.tcl
check_annotation $parasitics

# The port budgets read clock arrivals while the SDC is sourced, and the timer
# keeps each net's reduced model from then on, so the SPEF is read again after.
set ::clock_tree_built 1
read_sdc $::env(POST_ROUTE_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_parasitics $parasitics/slow_1p08V_125C.spef $parasitics/fast_1p32V_m40C.spef

proc report_slack {title} {
    puts $title
    foreach {side corner} {max slow min slow max fast min fast} {
        with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only -digits 4}
        set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text]
        if {![llength $slacks]} {
            utl::error FLW 970 "Cannot read the $side slack at the $corner corner."
        }
        set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
        puts [format "  %-5s %-5s %.4f" $corner [dict get {max setup min hold} $side] $worst]
    }
    report_tns -max -digits 4
    report_tns -min -digits 4
}
puts "Clock period of clk: [get_property [get_clocks clk] period] ns"
report_slack "Slack of the input layout"

# ------------------------------------------------------------------------------
# Cells and nets before the edits
# ------------------------------------------------------------------------------

# A metal-only round keeps every cell, fillers included, and only cuts and
# joins pins, so nothing is placed, sized or filled again.
set metal_only [expr {[info exists ::env(POST_ROUTE_METAL_ONLY)] && $::env(POST_ROUTE_METAL_ONLY)}]
if {!$metal_only} {
    remove_fillers
}

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
    lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# ------------------------------------------------------------------------------
# Edits and repair
# ------------------------------------------------------------------------------

global_route -start_incremental

if {$::env(POST_ROUTE_SCRIPT) ne ""} {
    source $::env(POST_ROUTE_SCRIPT)
}

if {$::env(POST_ROUTE_REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(POST_ROUTE_CAP_MARGIN)
}

# Cells stay where they are, so that only the nets of new and resized cells
# need new wires.
if {!$metal_only} {
    repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -skip_cell_moves -verbose
    repair_timing -hold -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) \
        -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -skip_cell_moves -verbose
}

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Every cell that kept its master is locked while the new and resized ones are
# legalized, then set back to PLACED.
if {!$metal_only} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
        dict set changed $name 1
        continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
        dict set changed $name 1
    } elseif {$location ne [$inst getLocation]} {
        lappend moved $name
        dict set changed $name 1
    }
}
set removed [lmap name [dict keys $cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]
utl::info FLW 971 "Cells added [llength $added], resized [llength $resized], moved [llength $moved],\
    removed [llength $removed]."
if {$metal_only && [llength $added] + [llength $resized] + [llength $moved] + [llength $removed]} {
    utl::error FLW 977 "A metal-only round changed cells; see the counts above."
}

# Sizing may put a larger cell on another site; sign-off counts such a cell
# as moved as well as resized
set displaced {}
set largest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach name $resized {
    lassign [lindex [dict get $cells $name] 1] x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y} {
        set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
        lappend displaced [list $name $distance]
        set largest [expr {max($largest, $distance)}]
    }
}
utl::info FLW 976 "Resized cells on another site: [llength $displaced], largest displacement\
    [format %.2f $largest] um."
set changes [open $output/changes.txt w]
foreach kind {added resized moved removed} {
    foreach name [set $kind] {
        puts $changes "$kind $name"
    }
}
foreach row $displaced {
    puts $changes [format "displaced %s %.2f um" {*}$row]
}
close $changes

# A net is routed again where its pins changed or one of its cells was resized
# or moved.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
        if {$touched || [dict exists $changed [[$term getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        lappend rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
utl::info FLW 972 "Nets routed again: [llength $rerouted]."

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A functional ECO records the global route's congestion before its detailed
# route
if {[info exists ::env(POST_ROUTE_ROUTABILITY)] && $::env(POST_ROUTE_ROUTABILITY)} {
    global_route -end_incremental -verbose -congestion_report_file $output/congestion.rpt
} else {
    global_route -end_incremental
}

detailed_route -output_drc $output/route_drc.rpt
if {!$metal_only} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# The router's own check of the whole layout; any marker fails the stage
drt::check_drc -output_file $output/drc.rpt
set markers 0
set report [open $output/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
if {!$markers && [file size $output/drc.rpt]} {
    utl::error FLW 975 "Cannot read the router's check in $output/drc.rpt."
}
utl::info FLW 973 "Router's check: $markers violations."

# A metal-only round cannot add a diode, so any antenna violation stops it
if {$metal_only} {
    set antenna_nets [check_antennas -report_file $output/antenna.rpt]
    if {![string is integer -strict $antenna_nets]} {
        utl::error FLW 968 "Cannot read the antenna check's result."
    }
    utl::info FLW 969 "Antenna check: $antenna_nets nets in violation."
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The DEF, as the flow's final one, holds no routing obstructions
write_db $output/6_final.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $output/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output/6_final.v

# ------------------------------------------------------------------------------
# Slack after routing
# ------------------------------------------------------------------------------

# The rerouted nets are extracted by the router and scaled to each corner as
# sign-off does; every other net keeps sign-off's parasitics.
set ::extracted_nets [lmap name $rerouted { if {[$block findNet $name] eq "NULL"} continue; set name }]
set ::env(SPEF_FILE) $output/rerouted.spef
set ::env(CORNER_SPEF_FILES) [list $output/rerouted_slow.spef $::env(CAPACITANCE_SCALE_slow_1p08V_125C) \
                                   $output/rerouted_fast.spef $::env(CAPACITANCE_SCALE_fast_1p32V_m40C)]
source flow/extract.tcl
read_parasitics $output/rerouted_slow.spef $output/rerouted_fast.spef
report_slack "Slack of the repaired layout"

if {$markers} {
    utl::error FLW 974 "The router's check found $markers violations; see $output/drc.rpt."
}
if {$metal_only && $antenna_nets} {
    utl::error FLW 967 "The antenna check found $antenna_nets nets in violation; see $output/antenna.rpt."
}
