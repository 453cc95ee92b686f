# ==============================================================================
# bad_from_lsat.tcl: faulty copy with STATUS.BAD set from LSAT's event
# ==============================================================================

# STATUS.BAD's next-state gate takes the event register's output on B1. Here
# it takes bit 0 of the register bank's LSAT event count instead, so BAD
# follows line-integral clamps in place of flagged pixels.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set next_n [$block findNet bad_next_n]
if {$next_n eq "NULL"} {
    utl::error FLW 964 "No net bad_next_n in $::env(ODB_FILE)."
}
set gate [[$next_n getFirstOutput] getInst]
$gate setDoNotTouch 0
set event [[$block findInst {u_regs.lsat_count_q\[0\]$_DFF_PP0_}] findITerm Q]
set term [$gate findITerm B1]
set before [[$term getNet] getName]
$term disconnect
$term connect [$event getNet]
utl::info FLW 965 "[$gate getName]/B1 moved from $before to [[$event getNet] getName]."

foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FAULT_DEF_FILE)
