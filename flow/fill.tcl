# ==============================================================================
# fill.tcl: fill cells ahead of detailed routing
# ==============================================================================

# The rows are filled before detailed routing, so that the router sees every
# cell shape that the GDS will hold. Nothing can be placed after this step.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
