# ==============================================================================
# tracks.tcl: routing tracks on the cells' grid
# ==============================================================================

# The kit's own tracks on Metal2 and Metal4 miss the 0.48 um site grid, so the
# cells' pins sit between tracks. These follow the sites in x and the rows in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
