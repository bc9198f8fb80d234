# ============================================================================
# tracks.tcl
# Routing tracks on the standard-cell grid
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# The platform's pitches miss the cell pins, so the signal layers take the
# cells' own grid (0.48 um across, 0.42 um along the rows).
foreach layer $::ldg(signal_layers) {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
