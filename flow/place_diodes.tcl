# ============================================================================
# place_diodes.tcl
# Antenna diodes at the hardened blocks, ahead of detailed placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The diodes beside the memories' and pads' pins (flow/macro_diodes.tcl) go
# in after the placement's repair and before its legalization, so that they
# take their room with the placement, and the tree stage and the later
# repairs find them in place; the global-route stage then only joins spare
# diodes to the pins that repairs moved. Added at the global-route stage,
# they filled the rows beside the memories, and the repair rounds' new cells
# found no room within reach (runs/signoff_run.rst, "Runs sign21 to sign24").
ldg_macro_diodes "placement, ahead of legalization"
