# ============================================================================
# idle_power_split.tcl
# Standard-cell power by unit and by clock
# ============================================================================
#
# ODB=... SPEF=... ACTIVITY=... SCOPE=... REPORT=... SPLIT=idle.split.tsv \
#   openroad -exit -no_init signoff/idle_power_split.tcl
#
# The design, corner and activity are read by idle_power.tcl, which also
# writes its own REPORT; SPLIT then gets one row per group: kind, group,
# cells and watts.

source [file join [file dirname [info script]] idle_power.tcl]

if {![info exists ::env(SPLIT)] || $::env(SPLIT) eq ""} { fail "SPLIT is not set" }
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Clock network below the root gate
# ----------------------------------------------------------------------------
set root_name u_core/u_clkrst/u_cg_run.u_cell
set root [sta::find_instance $root_name]
if {$root eq "NULL" || $root eq ""} { fail "no root clock gate $root_name" }
set queue [get_pins -of_objects $root -filter "direction == output"]
set below [dict create]
while {[llength $queue]} {
  set queue [lassign $queue pin]
  # The tree's dummy loads drive no net.
  set net [$pin net]
  if {$net eq "NULL"} continue
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] ne "input"} continue
    set instance [$load instance]
    set name [get_full_name $instance]
    if {[dict exists $below $name]} continue
    dict set below $name 1
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} { lappend queue $output }
    }
  }
}
if {[dict size $below] == 0} { fail "the root clock gate drives nothing" }

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A unit is the first instance below u_core. A cell joins the clock of its
# clock pins, and a cell without one is data logic.
proc add {kind group watts} {
  dict incr ::cells [list $kind $group]
  dict set ::watts [list $kind $group] \
    [expr {[dict exists $::watts [list $kind $group]] ? [dict get $::watts [list $kind $group]] + $watts : $watts}]
}

proc signal_pins {master} {
  if {![info exists ::signals($master)]} {
    set ::signals($master) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr ::signals($master) }
    }
  }
  return $::signals($master)
}

set cells [dict create]
set watts [dict create]
foreach instance [get_cells *] {
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {![string match CORE* [$master getType]]} continue
  set name [get_full_name $instance]
  set total [lindex [sta::instance_power $instance $scene] 3]
  add total cells $total

  if {[signal_pins $master] == 0} {
    add unit "fill and decap" $total
  } elseif {[regexp {^u_core/([^/]+)/} $name -> unit]} {
    add unit $unit $total
  } elseif {[regexp {^u_core/} $name]} {
    add unit "ldg_core" $total
  } elseif {[regexp {^clk(buf|load)} $name]} {
    add unit "clock tree" $total
  } else {
    add unit "top-level buffers" $total
  }

  set clocks {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  }
  set clocks [join [lsort -unique $clocks] " "]
  if {$name eq $root_name} {
    add clock "root gate" $total
  } elseif {$clocks eq ""} {
    add clock "data logic" $total
  } elseif {$clocks eq "clk"} {
    add clock [expr {[dict exists $below $name] ? "clk, gated" : "clk, always on"}] $total
  } else {
    add clock $clocks $total
  }
}

set handle [open $::env(SPLIT) w]
dict for {key count} $cells {
  puts $handle [join [list {*}$key $count [dict get $watts $key]] \t]
}
close $handle
puts "      [dict size $below] cells below the root gate, split written to $::env(SPLIT)"
