# ==============================================================================
# handoff_model.tcl: Liberty timing view of the block at one corner
# ==============================================================================

# Only this corner's libraries are read. With several corners loaded, every
# view would take the slow corner's clock-to-output.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

read_sdc $::env(MODEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Timer settings of the tool that writes the view
if {[info exists ::env(VIEW_TIMER_TCL)]} {
    source $::env(VIEW_TIMER_TCL)
}

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(MODEL_FILE)
