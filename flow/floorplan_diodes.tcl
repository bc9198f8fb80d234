# ============================================================================
# floorplan_diodes.tcl
# Antenna diodes of the memories' and pads' inputs, ahead of placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The diodes of the blocks' own inputs (flow/macro_diodes.tcl) take the free
# sites nearest their pins before any cell is placed, as fixed cells, so that
# the sites in front of the pins go to them and global placement counts
# them. Placed after detailed placement instead, the diodes of u_hist1's
# address pins found the channel in front of the pins full and stood 170 to
# 200 um away, some below the memory, and the strict antenna check read up to 239.6
# on Metal3 at gates under those pins (run record "Runs sign25 to sign27" in
# runs/signoff_run.rst). The diodes of gates that a block drives follow the
# placement (flow/place_diodes.tcl).
ldg_macro_diodes "floorplan, the blocks' inputs" 1
