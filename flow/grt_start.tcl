# ============================================================================
# grt_start.tcl
# Start of the global-route stage: routing layers, then the antenna diodes
# at the hardened blocks
# ============================================================================

source $::env(FLOW_DIR)/route.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The diodes beside the memories' and pads' pins go in with the placement
# (flow/place_diodes.tcl). Pins that the tree stage's repairs moved to new
# nets (memory inputs buffered at the pin, gates behind a buffered memory
# output) get theirs here, on the legal placement of the tree stage, before
# the first global route, so that every later route joins them.
ldg_macro_diodes "global-route stage start"
set missing [ldg_macro_diodes_missing]
if {$missing > 0} { error "LDG: $missing pins at hardened blocks have no diode" }
