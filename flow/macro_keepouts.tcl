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

# The SRAMs draw Metal1 up to their edges, and a Metal1 wire that the router
# ran 0.20 um beside an edge broke M1.e (0.22 um beside a line wider than
# 0.15 um over more than 1 um). Metal1 is kept 0.5 um clear of every macro.
set margin [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [lmap value [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
                    {ord::dbu_to_microns $value}]
    create_obstruction -region $region -layer Metal1 -except_pg
}
