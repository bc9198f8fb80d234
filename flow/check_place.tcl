# ============================================================================
# check_place.tcl
# Stops the flow on an open supply after placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LDG_ODB)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# Every cell, macro and pad pin of VDD and VSS must reach the grid and the
# grid must reach the pads. Constraints are held to their names and endpoints
# by the early sign-off run that follows in CI.
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(LDG_REPORTS)/grid_$net.rpt} message]} {
    puts "LDG FAIL: supply $net: $message"
    incr failures
  }
}

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "LDG FAIL: $unplaced instances are not placed"
  incr failures
}

if {$failures > 0} {
  puts "LDG: $failures placement checks failed"
  exit 1
}
puts "LDG: supplies connected and every instance placed"
