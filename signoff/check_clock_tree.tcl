# ============================================================================
# check_clock_tree.tcl
# Main clock insertion delay and skew from the pad
# ============================================================================
#
# ODB=6_final.odb CORNER=slow [SPEF=slow.spef] [LIBS="a.lib b.lib"] [SDC=func.sdc] \
#   openroad -exit -no_init signoff/check_clock_tree.tcl
#
# Arrivals are the latest rising clk edge at every register and macro clock
# pin of the clk domain (clk_aon and clk_run), from the clk port through the
# pad. They carry the constraints' late derate, as the insertion budget does.

set insertion_limit 3.5
set skew_limit      0.6

proc fail {message} {
  puts "FAIL  clock tree: $message"
  exit 1
}

proc note {message} {
  puts "      $message"
}

# ============================================================================
# Inputs
# ============================================================================
foreach key {ODB CORNER} {
  if {![info exists ::env($key)] || $::env($key) eq ""} { fail "$key is not set" }
}
set odb_file $::env(ODB)
set corner   $::env(CORNER)
set project  [file normalize [file join [file dirname [info script]] ..]]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $odb_file $sdc_file $spef] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# ----------------------------------------------------------------------------
# Liberty views of the corner
# ----------------------------------------------------------------------------
# The kit's SRAMs are characterized fast at -55 C only, which stands in for
# the -40 C corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_view slow_1p08V_125C
  }
  fast {
    set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_view fast_1p32V_m55C
  }
  default { fail "unknown corner $corner (slow or fast)" }
}

set probe [odb::dbDatabase_create]
odb::read_db $probe $odb_file
set macro_masters {}
foreach inst [[[$probe getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict set macro_masters [$master getName] 1 }
}
odb::dbDatabase_destroy $probe
foreach master [dict keys $macro_masters] {
  lappend views $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
if {[info exists ::env(LIBS)] && $::env(LIBS) ne ""} { set views $::env(LIBS) }
foreach view $views {
  if {![file readable $view]} { fail "cannot read Liberty $view" }
}

# ============================================================================
# Design and clocks
# ============================================================================
read_db $odb_file
foreach view $views {
  read_liberty $view
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [get_clocks -quiet clk]] != 1} { fail "the constraints define no clock clk" }

# Only clk stays, so that each pin's latest arrival is a clk edge.
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} continue
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  } else {
    delete_clock $clock
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set root_cell  u_core/u_clkrst/u_cg_run.u_cell
set root_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name==sg13g2_slgcp_1" *] {
  if {[get_full_name $gate] eq $root_cell} { lappend root_gates $gate }
}
if {[llength $root_gates] != 1} { fail "no sg13g2_slgcp_1 named $root_cell" }
set root_output [get_pins -of_objects $root_gates -filter "direction==output"]
set root_name   [get_full_name $root_output]

# ----------------------------------------------------------------------------
# Clock pins of the clk domain
# ----------------------------------------------------------------------------
proc on_clk {pin} {
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] > 0 && "clk" in [get_property $clocks full_name]}]
}

set sinks {}
foreach pin [sta::find_register_clk_pins [get_clocks clk] "rise_fall" 1 1] {
  if {[on_clk $pin]} { lappend sinks $pin }
}
set register_count [llength $sinks]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  if {[llength $cell] != 1} { fail "macro [$inst getName] is not in the timing graph" }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] && [on_clk $pin]} {
      lappend sinks $pin
      incr macro_count
    }
  }
}
if {$register_count == 0} { fail "no register clock pin is reached by clk" }
if {[dict size $macro_masters] > 0 && $macro_count == 0} { fail "no macro clock pin is reached by clk" }

# ============================================================================
# Arrivals
# ============================================================================
sta::find_timing
set latest   -1e9
set earliest 1e9
set gated    0
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { fail "no clk arrival at [get_full_name $pin]" }
  set arrival [expr {[$path arrival] * 1e9}]
  if {$arrival > $latest}   { set latest $arrival;   set latest_pin   [get_full_name $pin] }
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
  foreach step [$path pins] {
    if {[get_full_name $step] eq $root_name} { incr gated; break }
  }
}
set skew [expr {$latest - $earliest}]

note "corner $corner, parasitics $parasitics"
note "$register_count register and $macro_count macro clock pins, $gated behind $root_name"
note [format "latest   %.3f ns at %s" $latest $latest_pin]
note [format "earliest %.3f ns at %s" $earliest $earliest_pin]
if {$gated == 0 || $gated == [llength $sinks]} {
  fail "the clk domain should have pins on both sides of the root gate ($gated of [llength $sinks] behind it)"
}

set summary [format "%s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d pins" \
               $corner $latest $insertion_limit $skew $skew_limit [llength $sinks]]
if {$latest > $insertion_limit || $skew > $skew_limit} {
  fail $summary
}
puts "PASS  clock tree: $summary"
