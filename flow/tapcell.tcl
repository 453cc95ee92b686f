# ==============================================================================
# tapcell.tcl: rows cut around the macros
# ==============================================================================

# The kit needs no tap cells. The halo keeps cells off the macros' edges, where
# the pins escape.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
