# ============================================================================
# tracks.tcl : routing tracks on the cells' pin grid
# ============================================================================

# The kit's own pitches miss the cells' pins: Metal1 to Metal5 take the
# site width across the rows and a ninth of the row height along them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
