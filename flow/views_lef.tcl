# ============================================================================
# views_lef.tcl
# Abstract of the chip read back in OpenROAD
# ============================================================================

set views $::env(VIEWS)

proc fail {message} {
  puts "FAIL  views: abstract: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Ports of the netlist with supply pins
# ----------------------------------------------------------------------------
set ports {}
if {[catch {open $views/ldg_chip_pg.v r} handle]} { fail "cannot read $views/ldg_chip_pg.v" }
while {[gets $handle line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
    continue
  }
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $handle
if {[dict size $ports] == 0} { fail "ldg_chip_pg.v declares no port" }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {[catch {read_lef $::env(VIEW_TECH_LEF); read_lef $views/ldg_chip.lef} message]} {
  fail $message
}
set master [[ord::get_db] findMaster ldg_chip]
if {$master eq "NULL"} { fail "$views/ldg_chip.lef holds no macro ldg_chip" }
if {![$master isBlock]} { fail "ldg_chip is of class [$master getType], not a block" }

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign $::env(VIEW_DIE) die_width die_height
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "size $width x $height um, die $die_width x $die_height um"
}

# ----------------------------------------------------------------------------
# Pins and obstructions
# ----------------------------------------------------------------------------
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} { fail "no pin $name" }
  set mterm [dict get $pins $name]
  set kind [$mterm getSigType]
  set io [$mterm getIoType]
  if {$direction eq "inout"} {
    if {$kind ni {POWER GROUND}} { fail "supply port $name is a $kind pin" }
  } elseif {$kind ne "SIGNAL" || $io ne [string toupper $direction]} {
    fail "port $name ($direction) is a $kind $io pin"
  }
  if {[llength [$mterm getMPins]] == 0} { fail "pin $name has no shape" }
}
if {[dict size $pins] != [dict size $ports]} {
  fail "[dict size $pins] pins against [dict size $ports] ports of the netlist"
}
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} { fail "no obstruction" }

puts "PASS  views: abstract $width x $height um, [dict size $pins] pins, $obstructions obstructions"
