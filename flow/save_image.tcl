# ==============================================================================
# save_image.tcl: picture of a placed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Without a window the display cannot be set, so the supply wires, which would
# cover the cells, are taken out of this session's copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 1.0 $::env(IMAGE_FILE)
