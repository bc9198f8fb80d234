# ============================================================================
# clock_pin_slew.tcl
# Register clock pins over the clock-pin slew limit at the typical corner
# ============================================================================
#
# ODB=6_final.odb SPEF=typ.spef [SDC=constraints/func.sdc] \
#   openroad -no_init -no_splash -exit flow/clock_pin_slew.tcl
#
# Prints each register clock pin whose slew is over 150 ps with the gate that
# drives its net and their distance, then the five worst pins and the count.
# A report for trials on databases that sign-off has not read: it judges
# nothing and exits 1 only when it cannot read its input.
set limit 0.150
foreach key {ODB SPEF} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "FAIL  clock-pin slew: $key is not set"
    exit 1
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro {256x64 64x64 256x32 256x48} {
  lappend views $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
foreach file [concat $::env(ODB) $::env(SPEF) $sdc $views] {
  if {![file readable $file]} {
    puts "FAIL  clock-pin slew: cannot read $file"
    exit 1
  }
}
read_db $::env(ODB)
foreach view $views { read_liberty $view }
read_sdc $sdc
read_spef $::env(SPEF)
sta::find_timing

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set all {}
set over 0
foreach pin [sta::find_register_clk_pins [all_clocks] "rise_fall" 1 1] {
  set slew [get_property $pin slew_max]
  lappend all [list $slew [get_full_name $pin]]
  if {$slew <= $limit} continue
  incr over
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [[$net getFirstOutput] getInst]
  lassign [centre $inst] x1 y1
  lassign [centre $driver] x2 y2
  puts [format "over  %.1f ps  %s  driven by %s (%s), %.1f um away" [expr {$slew * 1000}] \
          [get_full_name $pin] [$driver getName] [[$driver getMaster] getName] \
          [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $all] 0 4] {
  puts [format "worst %.1f ps  %s" [expr {[lindex $entry 0] * 1000}] [lindex $entry 1]]
}
puts "clock-pin slew: $over of [llength $all] register clock pins over [expr {$limit * 1000}] ps at the typical corner"
