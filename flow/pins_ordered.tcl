# ==============================================================================
# pins_ordered.tcl: ports in a reference layout's edge order
# ==============================================================================

# The compact derivative keeps the base's pin order, so that a chip can take
# either layout with the same wiring order. PIN_ORDER_DEF is the base's
# placed DEF; each port goes on the same edge, in the same order, spread
# evenly over the same region as pins.tcl gives.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ------------------------------------------------------------------------------
# Order in the reference layout
# ------------------------------------------------------------------------------

set handle [open $::env(PIN_ORDER_DEF)]
set text [read $handle]
close $handle
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> ref_x0 ref_y0 ref_x1 ref_y1]
    || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    utl::error FLW 940 "$::env(PIN_ORDER_DEF) has no die area or no PINS section."
}

set reference {}
foreach entry [split [string map {";\n" "\x01"} $section] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {[string match "*+ SPECIAL*" $entry] || [string match "*USE POWER*" $entry]
        || [string match "*USE GROUND*" $entry]} continue
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
        utl::error FLW 941 "Port $name is not placed in $::env(PIN_ORDER_DEF)."
    }
    set distances [dict create \
        west  [expr {$x - $ref_x0}] east  [expr {$ref_x1 - $x}] \
        south [expr {$y - $ref_y0}] north [expr {$ref_y1 - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend reference $edge [list $name $along]
}

# ------------------------------------------------------------------------------
# Regions from the placed banks
# ------------------------------------------------------------------------------

set band_bottom [$core yMin]
set band_top    [$core yMax]
set opening_left  [$core xMin]
set opening_right [$core xMax]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}} continue
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set band_top [expr {min($band_top, [$box yMin])}]
        if {[$box xMax] < $core_middle} {
            set opening_left [expr {max($opening_left, [$box xMax])}]
        } else {
            set opening_right [expr {min($opening_right, [$box xMin])}]
        }
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}
set band    [list [expr {$band_bottom + $halo_y * $dbu}] [expr {$band_top - $halo_y * $dbu}]]
set opening [list [expr {$opening_left + $halo_x * $dbu}] [expr {$opening_right - $halo_x * $dbu}]]

# A macro that stands against the west or east core edge inside the band
# takes its height and halos out of that edge's region, which is then the
# band's intervals above and below it. Where PIN_MACRO_REACH is set, a macro
# that far from the edge counts as standing against it, so that the wires
# of a gap between macro and edge are left to the nets that pass it. Where
# PIN_MIN_INTERVAL is set, a shorter interval, such as the window channel's
# end between two line buffers, takes no pins.
proc edge_intervals {block core band edge halo_x halo_y dbu} {
    set intervals [list $band]
    set reach $halo_x
    if {[info exists ::env(PIN_MACRO_REACH)] && $::env(PIN_MACRO_REACH) ne ""} {
        set reach $::env(PIN_MACRO_REACH)
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set touches [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        if {$touches > $reach * $dbu} continue
        set low  [expr {[$box yMin] - $halo_y * $dbu}]
        set high [expr {[$box yMax] + $halo_y * $dbu}]
        set kept {}
        foreach interval $intervals {
            lassign $interval from to
            if {$high <= $from || $low >= $to} {
                lappend kept $interval
                continue
            }
            if {$low > $from} {
                lappend kept [list $from $low]
            }
            if {$high < $to} {
                lappend kept [list $high $to]
            }
        }
        set intervals $kept
    }
    if {[info exists ::env(PIN_MIN_INTERVAL)] && $::env(PIN_MIN_INTERVAL) ne ""} {
        set least [expr {$::env(PIN_MIN_INTERVAL) * $dbu}]
        set long {}
        foreach interval $intervals {
            lassign $interval from to
            if {$to - $from >= $least} {
                lappend long $interval
            }
        }
        set intervals $long
    }
    return $intervals
}

# ------------------------------------------------------------------------------
# Pins, evenly spread in the reference order
# ------------------------------------------------------------------------------

# Horizontal pins on Metal3 (0.42 um tracks), vertical ones on Metal2 (0.48 um)
#          edge   layer   pitch  size        intervals
set edges [list \
            west  Metal3  0.42   {0.72 0.2}  [edge_intervals $block $core $band west $halo_x $halo_y $dbu] \
            east  Metal3  0.42   {0.72 0.2}  [edge_intervals $block $core $band east $halo_x $halo_y $dbu] \
            north Metal2  0.48   {0.2 0.72}  [list $opening]]

set placed {}
foreach {edge layer pitch size region} $edges {
    if {![dict exists $reference $edge]} continue
    set names [lmap entry [lsort -index 1 -integer [dict get $reference $edge]] {lindex $entry 0}]
    set length 0
    foreach interval $region {
        lassign $interval low high
        set length [expr {$length + $high - $low}]
    }
    set step [expr {double($length) / [llength $names]}]
    if {$step < 2 * $pitch * $dbu} {
        utl::error FLW 942 "[llength $names] pins do not fit the $edge region at two tracks apart."
    }
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 943 "Port $name of the reference is not a port of this design."
        }
        # The pin's place along the joined intervals, in order
        set offset [expr {($index + 0.5) * $step}]
        foreach interval [lsort -index 0 -integer $region] {
            lassign $interval low high
            if {$offset <= $high - $low} break
            set offset [expr {$offset - ($high - $low)}]
        }
        set along [expr {round(($low + $offset) / ($pitch * $dbu)) * $pitch}]
        switch $edge {
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed $name
        incr index
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 944 "Port [$bterm getName] has no place in $::env(PIN_ORDER_DEF)."
    }
}
utl::info FLW 945 "Placed [llength $placed] pins in the order of $::env(PIN_ORDER_DEF)."
