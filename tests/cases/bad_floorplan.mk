# ============================================================================
# bad_floorplan.mk
# Deliberately wrong flow settings for the floorplan check
# ============================================================================

# Every value below breaks a floorplan target, so signoff/check_floorplan.tcl
# must fail on this file (make check-floorplan-fails).
export START_UTILIZATION  = 60
export MACRO_PLACE_HALO   = 20 20
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export SCAN_CHAINS        = 2
export CTS_CLUSTER_SIZE   = 16
