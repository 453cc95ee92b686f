# ==============================================================================
# handoff_sdc.tcl: one mode's constraints as read on the routed block
# ==============================================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
write_sdc -digits 6 $::env(OUTPUT_SDC_FILE)
