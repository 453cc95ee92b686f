# ==============================================================================
# pins.tcl: ports placed by interface along the die edges
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ------------------------------------------------------------------------------
# Band and centre opening from the placed banks
# ------------------------------------------------------------------------------

# Counts enter the band from the west and results leave it to the east. The
# north ports sit in the opening between the two northern banks, above the
# AXI front end.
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
set band    "[expr {[ord::dbu_to_microns $band_bottom] + $halo_y}]-[expr {[ord::dbu_to_microns $band_top] - $halo_y}]"
set opening "[expr {[ord::dbu_to_microns $opening_left] + $halo_x}]-[expr {[ord::dbu_to_microns $opening_right] - $halo_x}]"

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

#           edge                 ports
set sides [list \
            left:$band     {cnt_*} \
            right:$band    {li_*} \
            top:$opening   {s_axi_* irq clk rst_n scan_*}]

set placed {}
foreach {region patterns} $sides {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                lappend placed $name
                break
            }
        }
    }
    set_io_pin_constraint -pin_names $names -region $region
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 903 "Port [$bterm getName] belongs to no interface side."
    }
}

place_pins -hor_layers Metal3 -ver_layers Metal2

# The stock flow places pins again after a first global placement; fixed pins
# stay where the interfaces put them.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
