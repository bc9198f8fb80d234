# ============================================================================
# scan_replace.tcl
# Scan flops and test enables ahead of the power grid
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

ldg_scan_replace
