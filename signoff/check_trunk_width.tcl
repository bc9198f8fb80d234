# ============================================================================
# check_trunk_width.tcl
# Clock trunk wires at twice minimum width
# ============================================================================
#
# ODB=6_final.odb openroad -exit -no_init signoff/check_trunk_width.tcl
#
# The trunk is every net from the clk pad's p2c pin, through buffers and
# inverters, to the clock pin of the root gate u_core/u_clkrst/u_cg_run.u_cell.

set width_factor 2.0

proc fail {message} {
  puts "FAIL  clock trunk width: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "ODB is not set or cannot be read"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Trunk nets
# ============================================================================
set root_cell u_core/u_clkrst/u_cg_run.u_cell
set gate [$block findInst $root_cell]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  fail "no sg13g2_slgcp_1 named $root_cell"
}
set pad [$block findInst u_pad_clk]
if {$pad eq "NULL"} { fail "the clock pad u_pad_clk is missing" }
set pad_net [[$pad findITerm p2c] getNet]
set clock_pin [$gate findITerm CLK]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail "[$gate getName]/CLK is not connected" }

set trunk {}
set net [$clock_pin getNet]
while {1} {
  lappend trunk $net
  if {$net eq $pad_net} break
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} { fail "[$net getName] has [llength $drivers] drivers" }
  set source [[lindex $drivers 0] getInst]
  set inputs [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] != 1 || [llength $trunk] > 64} {
    fail "[$source getName] ([[$source getMaster] getName]) stands between the pad and the root gate"
  }
  set net [[lindex $inputs 0] getNet]
  if {$net eq "NULL"} { fail "[$source getName] has an open input" }
}

# ============================================================================
# Wire widths
# ============================================================================
set shapes 0
set narrow 0
set worst_ratio 1e9
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} { fail "trunk net [$net getName] is not routed" }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set layer [$step cget -layer]
      set minimum [$layer getMinWidth]
      if {$minimum <= 0} { set minimum [$layer getWidth] }
      set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      set ratio [expr {double($width) / $minimum}]
      incr shapes
      if {$ratio < $worst_ratio} {
        set worst_ratio $ratio
        set worst [format "%s %s %.3f um (minimum %.3f) at (%.2f, %.2f)" [$net getName] [$layer getName] \
                     [expr {double($width) / $dbu}] [expr {double($minimum) / $dbu}] \
                     [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
      }
      if {$ratio < $width_factor - 1e-6} { incr narrow }
    }
  }
}
if {$shapes == 0} { fail "the trunk nets carry no routed wire" }

puts "      trunk: [join [lmap net $trunk {$net getName}] {, }]"
puts "      narrowest: $worst"
set summary [format "%d of %d wire segments on %d nets below %.0fx minimum width, narrowest %.2fx" \
               $narrow $shapes [llength $trunk] $width_factor $worst_ratio]
if {$narrow > 0} { fail $summary }
puts "PASS  clock trunk width: $summary"
