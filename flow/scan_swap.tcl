# ==============================================================================
# scan_swap.tcl: every flop replaced by its scan twin
# ==============================================================================

# This runs before the power grid is built. SCE goes to scan_en at once; SCD is
# left open until the chains are stitched by location after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "No net scan_en to drive the scan flops."
}

#                plain flop         scan twin
set twins [dict create \
                 sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1 \
                 sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2 \
                 sg13g2_dfrbp_1     sg13g2_sdfrbp_1 \
                 sg13g2_dfrbp_2     sg13g2_sdfrbp_2]

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# The twin has two pins more, so it replaces the flop as a new instance of the
# same name and connections.
proc replace_by_twin {block flop twin} {
    set name [$flop getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}.scan"]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    return $scan_flop
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
        set scan_flop [replace_by_twin $block $inst [$db findMaster [dict get $twins $master]]]
        [$scan_flop findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^sg13g2_(df|dlh|dll|sdfbb)} $master]} {
        utl::error FLW 912 "[$inst getName] ($master) has no scan twin."
    }
}
utl::info FLW 913 "Swapped $swapped flops for scan flops."

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Every gate
# must be open during shift.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
utl::info FLW 914 "Tied the test enable of $gates inferred clock gates to scan_en."
