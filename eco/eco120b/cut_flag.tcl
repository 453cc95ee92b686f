# ==============================================================================
# cut_flag.tcl: copy of the revision with the flag registers cut out
# ==============================================================================

# Each flip-flop that the round added is removed. Its functional loads are
# tied to 0, and the scan flop after it takes its scan input again, so the
# copy must equal the round's start register for register.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The round keeps its new cells from repair, which also bars edits here
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set flops {}
set changes [open $::env(CHANGES_FILE)]
while {[gets $changes line] >= 0} {
    lassign $line kind name
    if {$kind ne "added"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "Added cell $name is not in $::env(ODB_FILE)."
    }
    if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
close $changes
if {[llength $flops] != $::env(FLAG_REGISTERS)} {
    utl::error FLW 961 "[llength $flops] flip-flops added, not $::env(FLAG_REGISTERS)."
}

# One tie cell drives every cut load
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master flag_cut_tie]
set zero [odb::dbNet_create $block flag_cut_zero]
[$tie findITerm L_LO] connect $zero

set cut [lmap inst $flops { $inst getName }]
set tied 0
set relinked 0
foreach inst $flops {
    set q_net [[$inst findITerm Q] getNet]
    set scan_net [[$inst findITerm SCD] getNet]
    foreach term [$q_net getITerms] {
        set load [$term getInst]
        if {$load eq $inst || [$term isOutputSignal]} {
            continue
        }
        if {[lsearch -exact $cut [$load getName]] >= 0 && [[$term getMTerm] getName] ne "SCD"} {
            continue
        }
        $term disconnect
        if {[[$term getMTerm] getName] eq "SCD"} {
            $term connect $scan_net
            incr relinked
        } else {
            $term connect $zero
            incr tied
        }
    }
    odb::dbInst_destroy $inst
    if {![llength [$q_net getITerms]] && ![llength [$q_net getBTerms]]} {
        odb::dbNet_destroy $q_net
    }
}
utl::info FLW 962 "Cut [llength $flops] flip-flops: $tied loads tied to 0, $relinked scan links closed."

write_db $::env(CUT_ODB_FILE)
