# ==============================================================================
# handoff_lef.tcl: abstract LEF of the routed block
# ==============================================================================

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
