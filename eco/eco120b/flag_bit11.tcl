# ==============================================================================
# flag_bit11.tcl: faulty copy with the flag read from CAL bit 11
# ==============================================================================

# The bank select gates of the flag take each bank's bit 10 from a net that
# carries it from the capture register, straight or through buffers. Here
# each such input takes the bank's bit 11 register output instead.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Capture register that drives a net, through buffers
proc source_register {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [$inst getName]
    }
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set moved 0
foreach name {eco_flag_select01 eco_flag_select23} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 963 "No $name in $::env(ODB_FILE)."
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set register [source_register [$term getNet]]
        if {![regexp {^u_cal\.g_bank\\\[(\d)\\\]\.cal_data_q\\\[10\\\]} $register -> bank]} {
            continue
        }
        set other [$block findNet "u_cal.g_bank\\\[$bank\\\].cal_data_q\\\[11\\\]"]
        if {$other eq "NULL"} {
            utl::error FLW 964 "No bit 11 net of bank $bank."
        }
        $term disconnect
        $term connect $other
        incr moved
    }
}
if {$moved != 4} {
    utl::error FLW 966 "$moved bank inputs moved to bit 11, not 4."
}
utl::info FLW 965 "The flag takes bit 11 of each bank: $moved inputs moved."

foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FAULT_DEF_FILE)
