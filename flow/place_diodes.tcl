# ============================================================================
# place_diodes.tcl
# Antenna diodes at the hardened blocks, ahead of detailed placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The diodes beside the memories' and pads' pins (flow/macro_diodes.tcl) go
# in after the placement's repair and before its legalization, so that the
# legalizer, the tree stage and its repairs find them in place, and the
# global-route stage only joins spare diodes to the pins that later repairs
# moved. Added at the start of the global-route stage instead (run sign22,
# aa0e57e), 2,629 diodes filled the rows beside the memories, and the
# repairs' new cells then found no room within reach: round 1's
# legalization moved 521 cells over 60 um and its reroute read -16.410 ns.
ldg_macro_diodes "placement, ahead of legalization"
