# ============================================================================
# eco.tcl
# One ECO round on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set start  $::env(ECO_START)
set edits  $::env(ECO_EDITS)
set finish $::env(ECO_FINISH)

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $start
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl
foreach corner {slow fast} {
  if {[info exists ::env(ECO_SPEF_[string toupper $corner])]} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
global_route -start_incremental
source $edits
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $finish
