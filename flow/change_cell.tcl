# ==============================================================================
# change_cell.tcl: copy of a database with one cell's function changed
# ==============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set from_master $::env(FROM_MASTER)
set to_master   [[ord::get_db] findMaster $::env(TO_MASTER)]
if {$to_master eq "NULL"} {
    utl::error FLW 990 "No master $::env(TO_MASTER)."
}

# The first instance of FROM_MASTER by name among those that match
# INSTANCE_PATTERN, so that every run changes the same cell
set pattern $::env(INSTANCE_PATTERN)
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from_master && [string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    utl::error FLW 991 "No instance of $from_master matches $pattern."
}
set name [lindex [lsort $names] 0]

if {![[$block findInst $name] swapMaster $to_master]} {
    utl::error FLW 992 "$name could not take $::env(TO_MASTER)."
}
utl::info FLW 993 "Changed $name from $from_master to $::env(TO_MASTER)."

write_db $::env(CHANGED_ODB_FILE)
