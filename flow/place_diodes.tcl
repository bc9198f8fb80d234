# ============================================================================
# place_diodes.tcl
# Antenna diodes at the hardened blocks, after detailed placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The diodes beside the memories' and pads' pins (flow/macro_diodes.tcl) go
# onto the free sites nearest to their pins once the placement is legal, as
# fixed (FIRM) cells, so that the tree stage and the later repairs place their cells
# round them; the global-route stage and the ECO then serve only the pins
# that repairs moved.
ldg_macro_diodes "placement, after legalization"
