# ============================================================================
# rc_correlation.tcl
# Worst paths on extracted or estimated parasitics
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set out $::env(RC_OUT)
file mkdir $out
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RC_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# Parasitics
# The sign-off SPEF carries the slow corner's 1.12 capacitance scale.
set source $::env(RC_SOURCE)
if {$source eq "extracted"} {
  read_spef $::env(RC_SPEF)
} else {
  source $::env(RC_FILE)
  estimate_parasitics -$source -spef_file $out/$source.spef
}

# Paths
# The first session picks the worst paths; later ones follow the same
# startpoints and endpoints, so that each net is compared on one path.
set fields {-fields {cap slew fanout} -digits 4 -format full}
set report $out/$source.rpt
if {![info exists ::env(RC_PATHS)]} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  set handle [open $out/paths.txt w]
  foreach path $paths {
    puts $handle "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  close $handle
}
proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { set pins [get_ports $name] }
  return $pins
}
file delete $report
set handle [open [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : "$out/paths.txt"}] r]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line from to
  report_checks -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] {*}$fields >> $report
}
close $handle
puts "LDG: [llength [split [string trim [exec cat $report]] "\n"]] report lines in $report"
