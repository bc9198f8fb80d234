# ============================================================================
# tapcell_post.tcl
# After the row cuts: the root clock gate, then the blocks' input diodes
# ============================================================================

source $::env(FLOW_DIR)/clock_root.tcl
source $::env(FLOW_DIR)/floorplan_diodes.tcl
