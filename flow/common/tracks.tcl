# ============================================================================
# tracks.tcl : routing tracks on the cell grid
# ============================================================================

# Vertical layers on the 0.48 um site pitch and horizontal ones on the
# 0.42 um Metal1 pitch, so that mirrored partitions keep their pins on track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
