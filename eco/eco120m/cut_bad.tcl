# ==============================================================================
# cut_bad.tcl: copy of a layout without the spare flops that STATUS.BAD uses
# ==============================================================================

# Each flop named in SPARES_FILE is removed. Its functional loads are tied to
# 0, and the scan flop after it takes its scan input again. On eco120m this
# ties STATUS.BAD's output to 0; on eco120s, where those spares drive nothing,
# it only removes them, so that both copies hold the same registers.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set flops {}
set spares [open $::env(SPARES_FILE)]
while {[gets $spares name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "Spare $name is not in $::env(ODB_FILE)."
    }
    if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
close $spares
if {[llength $flops] != $::env(BAD_REGISTERS)} {
    utl::error FLW 931 "[llength $flops] spare flip-flops listed, not $::env(BAD_REGISTERS)."
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_cut_tie]
set zero [odb::dbNet_create $block bad_cut_zero]
[$tie findITerm L_LO] connect $zero

set cut [lmap inst $flops { $inst getName }]
set tied 0
set relinked 0
foreach inst $flops {
    set q_net [[$inst findITerm Q] getNet]
    set scan_net [[$inst findITerm SCD] getNet]
    if {$q_net ne "NULL"} {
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
    }
    odb::dbInst_destroy $inst
    if {$q_net ne "NULL" && ![llength [$q_net getITerms]] && ![llength [$q_net getBTerms]]} {
        odb::dbNet_destroy $q_net
    }
}
utl::info FLW 932 "Cut [llength $flops] flip-flops: $tied loads tied to 0, $relinked scan links closed."

write_db $::env(CUT_ODB_FILE)
