# ==============================================================================
# cut_spares.tcl: copy of a layout with its spare cells removed
# ==============================================================================

# Every cell named spare_* goes, with the tie nets that only they use. A spare
# that drives a live net stops the copy, since removing it would change the
# function.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        lappend spares $inst
    }
}
if {![llength $spares]} {
    utl::error FLW 950 "No spare cells in $::env(ODB_FILE)."
}

set nets {}
foreach inst $spares {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$term isOutputSignal] && ![string match "spare_*" [$net getName]]} {
            utl::error FLW 951 "[$inst getName] drives [$net getName]."
        }
        dict set nets [$net getName] $net
    }
}

foreach inst $spares {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
set removed_nets 0
dict for {name net} $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
utl::info FLW 952 "Removed [llength $spares] spare cells and $removed_nets nets."

write_db $::env(CUT_ODB_FILE)
