# ==============================================================================
# write_netlist.tcl: Verilog netlist of a saved layout database
# ==============================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

# ------------------------------------------------------------------------------
# Copy without the flow's own ports
# ------------------------------------------------------------------------------

# The RTL ties the scan outputs low and the stitched chains drive them, so the
# equivalence proof compares a copy without them. A pattern that matches no
# port stops the run, because the copy would then still hold them.
if {[info exists ::env(COMPARED_NETLIST_FILE)]} {
    set block [ord::get_db_block]
    foreach pattern $::env(REMOVED_PORTS) {
        set removed 0
        foreach port [$block getBTerms] {
            if {[string match $pattern [$port getName]]} {
                odb::dbBTerm_destroy $port
                incr removed
            }
        }
        if {!$removed} {
            utl::error FLW 941 "No port matches $pattern."
        }
        utl::info FLW 942 "Removed $removed ports matching $pattern."
    }
    write_verilog $::env(COMPARED_NETLIST_FILE)
}
