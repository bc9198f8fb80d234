# ============================================================================
# grt_start.tcl
# Start of the global-route stage: routing layers, then the antenna diodes
# at the hardened blocks
# ============================================================================

source $::env(FLOW_DIR)/route.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The diodes beside the memories' and pads' pins go in with the placement
# (flow/place_diodes.tcl). Pins that the tree stage's repairs moved to new
# nets (memory inputs buffered at the pin, gates behind a buffered memory
# output) get theirs here, before the first global route, so that every
# later route joins them: a spare diode near the pin where there is one, a
# new one otherwise. Only the new diodes move in legalization: the tree
# stage's cells stay locked, so the clock tree keeps its leaves. Where no
# room is found within the bound, every cell may move.
proc ldg_place_new_diodes {} {
  set block [ord::get_db_block]
  set locked {}
  set at {}
  foreach inst [$block getInsts] {
    if {[string match "$::ldg(diode_prefix)*" [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { dict set at [$inst getName] [$inst getLocation] }
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[catch {detailed_placement -max_displacement {100 40}} message]} {
    puts "LDG: bounded legalization of the diodes failed ($message), legalizing every cell"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set locked {}
    detailed_placement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set farthest 0.0
  set far 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name location} $at {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20} { incr far }
  }
  puts [format "LDG: diodes legalized, %d moved over 20 um from their first row spot, farthest %.1f um" $far $farthest]
}

if {[ldg_macro_diodes "global-route stage start"] > 0} {
  ldg_place_new_diodes
  check_placement -verbose
}
set missing [ldg_macro_diodes_missing]
if {$missing > 0} { error "LDG: $missing pins at hardened blocks have no diode" }
