# ==============================================================================
# macro_keepouts.tcl: no signal wire across a macro
# ==============================================================================

# Metal1 to Metal4 are blocked inside the SRAMs, apart from gaps between their
# supply pins on Metal4, and Metal5 carries their supply straps. Signal wires
# are kept off both layers over every macro, so that they run round the banks
# through the channels. This comes after the grid, which the obstructions would
# otherwise push off the macros.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    create_obstruction -region $region -layer Metal4 -except_pg
    create_obstruction -region $region -layer Metal5 -except_pg
}
