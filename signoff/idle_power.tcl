# ============================================================================
# idle_power.tcl
# Power report of the routed chip from a simulation's activity
# ============================================================================
#
# ODB=6_final.odb SPEF=slow.spef ACTIVITY=idle.saif SCOPE=bench_activity/bench/dut REPORT=idle.rpt \
#   openroad -exit -no_init signoff/idle_power.tcl
#
# ACTIVITY is the SAIF file of a bench run on the final netlist, and SCOPE
# the instance path of the chip in it. The corner is the specification's
# power corner (slow, 1.08 V, 125 C). SPEF=estimate takes parasitics from the
# placement instead, for runs before routing.

proc fail {message} {
  puts "FAIL  power report: $message"
  exit 1
}

foreach key {ODB SPEF ACTIVITY SCOPE REPORT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} { fail "$key is not set" }
}
foreach key {ODB ACTIVITY} {
  if {![file readable $::env($key)]} { fail "cannot read $::env($key)" }
}
if {$::env(SPEF) ne "estimate" && ![file readable $::env(SPEF)]} { fail "cannot read $::env(SPEF)" }
set project  [file normalize [file join [file dirname [info script]] ..]]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
if {![file readable $sdc_file]} { fail "cannot read $sdc_file" }

# ----------------------------------------------------------------------------
# Design at the power corner
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]} }]] {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {$::env(SPEF) eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $::env(SPEF)
  set parasitics [file normalize $::env(SPEF)]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# read_saif takes no '/' inside a name, and the flat netlist's instance names
# keep the hierarchy that way, so the cell pins are annotated here instead.
set handle [open $::env(ACTIVITY)]
set scope    [split $::env(SCOPE) /]
set path     {}
set kinds    {}
set duration 0
set timescale 1e-12
set annotated 0
set missing   0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [regsub -all {\\(.)} $name {\1}]
    lappend kinds instance
  } elseif {[regexp {^\s*\((NET|PORT)\s*$} $line]} {
    lappend kinds list
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    if {[lindex $kinds end] eq "instance"} { set path [lrange $path 0 end-1] }
    set kinds [lrange $kinds 0 end-1]
  } elseif {[regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> multiplier unit]} {
    set timescale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
  } elseif {[regexp {^\s*\((\S+)\s+(\(T0.*)\)\s*$} $line -> name states]} {
    # Only the ports of each cell directly under the chip count.
    if {[llength $path] != [llength $scope] + 1 || [lrange $path 0 end-1] ne $scope} continue
    if {$duration <= 0} { fail "the activity file gives no DURATION before its nets" }
    set pin [sta::find_pin "[lindex $path end]/[regsub -all {\\(.)} $name {\1}]"]
    if {$pin eq "NULL" || $pin eq ""} {
      incr missing
      continue
    }
    if {![regexp {\(T1 (\d+)\)} $states -> high] || ![regexp {\(TC (\d+)\)} $states -> toggles]} {
      fail "unparsed activity line: $line"
    }
    sta::set_power_pin_activity $pin [expr {double($toggles) / ($duration * $timescale)}] \
      [expr {double($high) / $duration}]
    incr annotated
  }
}
close $handle
if {$annotated == 0} { fail "no cell pin of $::env(SCOPE) has activity in $::env(ACTIVITY)" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $::env(REPORT) w]
puts $handle "# activity [file normalize $::env(ACTIVITY)] scope $::env(SCOPE)"
puts $handle "# parasitics $parasitics"
puts $handle "# annotated $annotated cell pins, $missing activity entries matched no pin"
puts $handle [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
close $handle
puts "      $annotated cell pins annotated, power report written to $::env(REPORT)"
