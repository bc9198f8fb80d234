# ============================================================================
# check_top_layer.tcl
# Signal and clock wiring on Metal1 to Metal5 only
# ============================================================================
#
# ODB=6_final.odb openroad -exit -no_init signoff/check_top_layer.tcl
#
# Every net other than supply and ground is read, routed and special wiring
# alike. Pad cells, bond pads and macros are masters, not wires, so their own
# metal on the top layers is not counted.

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc fail {message} {
  puts "FAIL  top layer: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "ODB is not set or cannot be read"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(ODB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Layers allowed
# ============================================================================
set tech [[ord::get_db] getTech]
set allowed {}
foreach name $signal_layers {
  set tech_layer [$tech findLayer $name]
  if {$tech_layer eq "NULL"} { fail "the technology has no layer $name" }
  dict set allowed $name 1
}

proc allowed_layers {layers} {
  global allowed
  foreach tech_layer $layers {
    if {$tech_layer eq "NULL" || ![dict exists $allowed [$tech_layer getName]]} { return 0 }
  }
  return 1
}

proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  if {$via eq "NULL"} { return {NULL} }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# ============================================================================
# Wire shapes of signal and clock nets
# ============================================================================
set nets    0
set shapes  0
set above   0
set counts  {}
set worst   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set found {}

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          lappend found [via_layers $shape] [$shape xMin] [$shape yMin]
        } else {
          lappend found [list [$step cget -layer]] [$shape xMin] [$shape yMin]
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [expr {$via eq "NULL" ? {NULL} : [list [$via getBottomLayer] [$via getTopLayer]]}]
      } else {
        set layers [list [$box getTechLayer]]
      }
      lappend found $layers [$box xMin] [$box yMin]
    }
  }

  foreach {layers x y} $found {
    incr shapes
    set name [join [lmap tech_layer $layers {expr {$tech_layer eq "NULL" ? "unknown" : [$tech_layer getName]}}] /]
    dict incr counts $name
    if {![allowed_layers $layers]} {
      incr above
      if {[llength $worst] < 10} {
        lappend worst [format "%s %s at (%.2f, %.2f)" [$net getName] $name \
                         [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
}
if {$nets == 0 || $shapes == 0} { fail "no routed signal or clock net in $::env(ODB)" }

# ============================================================================
# Result
# ============================================================================
foreach name [lsort [dict keys $counts]] {
  puts [format "      %-20s %9d" $name [dict get $counts $name]]
}
foreach line $worst { puts "      above Metal5: $line" }
set summary [format "%d of %d wire and via shapes of %d signal and clock nets above Metal5" $above $shapes $nets]
if {$above > 0} { fail $summary }
puts "PASS  top layer: $summary"
