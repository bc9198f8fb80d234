# ============================================================================
# report.tcl
# Timing and area summary of one stage at one corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set odb    $::env(REPORT_ODB)
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set output $::env(REPORT_FILE)

switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "LDG: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
source $::env(FLOW_DIR)/wire_rc.tcl

# The tree exists from the clock-tree stage on, so clocks then propagate.
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
estimate_parasitics -placement

set handle [open $output w]
proc out {text} {
  global handle
  puts $handle $text
  puts $text
}

sta::redirect_string_begin
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
out [sta::redirect_string_end]
close $handle
