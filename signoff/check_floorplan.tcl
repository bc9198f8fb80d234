# ============================================================================
# check_floorplan.tcl
# Floorplan, pad, grid and scan targets on the placed chip
# ============================================================================
#
# CHECK_PLACED=placed.odb CHECK_SYNTH=synth.odb CHECK_SETTINGS=config.mk \
#   openroad -exit signoff/check_floorplan.tcl
#
# Starting utilization is the synthesized standard cells, without the buffers
# that the mapper adds and the floorplan removes, plus the macros, over the
# core. The core side is rounded up to the site and row grid (0.48 um and
# 3.78 um), which moves it by up to 0.5% of its area, and buffers that the
# netlist needs stay in the count, so a tolerance of 1.0 point is allowed.

set target_utilization  52.0
set utilization_margin  1.0
set target_halo         40.0
set target_chains       4
set chain_balance       5.0
set signal_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers         {Metal5 TopMetal1 TopMetal2}
set grid_rail_layer     Metal1

set failures 0
set checks   0

# Rows of signoff/pending whose key names a group below turn its failures
# into open items, and a row under which nothing fails is itself a failure.
set pending {}
set failing {}
if {[info exists ::env(CHECK_PENDING)] && [file readable $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(floorplan_[a-z_]+)\s} "$line " -> key]} {
      dict set pending $key [string trim $line]
    }
  }
  close $handle
}

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc check {key condition message} {
  global checks pending failing
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } elseif {[dict exists $pending $key]} {
    dict set failing $key 1
    puts "OPEN  $message ($key is pending)"
  } else {
    fail "$message \[$key\]"
  }
}

foreach key {CHECK_PLACED CHECK_SYNTH CHECK_SETTINGS} {
  if {![info exists ::env($key)]} {
    puts "FAIL  $key is not set"
    exit 1
  }
}
set placed_odb    $::env(CHECK_PLACED)
set synth_odb     $::env(CHECK_SYNTH)
set settings_file $::env(CHECK_SETTINGS)
foreach file [list $placed_odb $synth_odb $settings_file] {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# ============================================================================
# Flow settings
# ============================================================================
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    fail "setting $key is missing"
    return ""
  }
  return [dict get $settings $key]
}

check floorplan_settings {[setting START_UTILIZATION] == $target_utilization} \
  "START_UTILIZATION is [setting START_UTILIZATION] (target $target_utilization)"
check floorplan_settings {[setting MACRO_PLACE_HALO] eq "$target_halo $target_halo" || \
       [setting MACRO_PLACE_HALO] eq "[expr {int($target_halo)}] [expr {int($target_halo)}]"} \
  "MACRO_PLACE_HALO is [setting MACRO_PLACE_HALO] (target $target_halo um)"
check floorplan_settings {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"} \
  "signal routing from [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (Metal1 pins, Metal2 to Metal5)"
check floorplan_settings {[setting SCAN_CHAINS] == $target_chains} \
  "SCAN_CHAINS is [setting SCAN_CHAINS] (target $target_chains)"
check floorplan_settings {[setting CTS_CLUSTER_SIZE] ne "" && [setting CTS_CLUSTER_SIZE] <= 8} \
  "CTS_CLUSTER_SIZE is [setting CTS_CLUSTER_SIZE] (fanout limit 8)"

# ============================================================================
# Synthesized area
# ============================================================================
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match "sg13g2_buf_*" [$master getName]]} continue
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ============================================================================
# Placed design
# ============================================================================
read_db $placed_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] dx0 dy0 dx1 dy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set side_x [expr {$cx1 - $cx0}]
set side_y [expr {$cy1 - $cy0}]
check floorplan_outline {abs($side_x - $side_y) < 3.78} \
  [format "core is square: %.2f x %.2f um" $side_x $side_y]
check floorplan_core_side {$side_x >= 1600.0 && $side_x <= 1800.0} \
  [format "core side %.2f um lies within the planned 1600 to 1800 um" $side_x]
check floorplan_outline {abs(($dx1 - $dx0) - ($dy1 - $dy0)) < 0.01} \
  [format "die is square: %.2f x %.2f um" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
check floorplan_utilization {abs($utilization - $target_utilization) <= $utilization_margin} \
  [format "starting utilization %.2f%% (target %.1f +/- %.1f)" $utilization $target_utilization $utilization_margin]

# ----------------------------------------------------------------------------
# Macros: count, core, halos, pin edges
# ----------------------------------------------------------------------------
check floorplan_macros {[llength $macros] == 10} "[llength $macros] memories placed (10 planned)"

# The pin edge of each memory, from the master's pins and the orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] / 2} { incr low } else { incr high }
  }
  set bottom [expr {$low >= $high}]
  switch [$inst getOrient] {
    R0 - MY  { return [expr {$bottom ? "south" : "north"}] }
    MX - R180 { return [expr {$bottom ? "north" : "south"}] }
    R90 - MXR90 { return [expr {$bottom ? "east" : "west"}] }
    R270 - MYR90 { return [expr {$bottom ? "west" : "east"}] }
  }
  return unknown
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set gx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set gy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($gx, $gy)}]
}

foreach inst $macros {
  set name [$inst getName]
  set box [box_um $inst]
  lassign $box x0 y0 x1 y1
  check floorplan_macros {$x0 >= $cx0 - 1e-6 && $y0 >= $cy0 - 1e-6 && $x1 <= $cx1 + 1e-6 && $y1 <= $cy1 + 1e-6} \
    "$name lies inside the core"
  check floorplan_macros {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
    "$name is fixed ([$inst getPlacementStatus])"

  # Halo to every other memory
  set nearest 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    set nearest [expr {min($nearest, [gap $box [box_um $other]])}]
  }
  check floorplan_halo {$nearest >= $target_halo - 0.01} \
    [format "%s keeps %.2f um from the nearest memory (halo %.0f)" $name $nearest $target_halo]

  # Pins face logic: in front of the pin edge lies a channel of two halos with
  # no memory and no core edge.
  set side [pin_side $inst]
  set depth [expr {2 * $target_halo}]
  switch $side {
    south { set front [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    west  { set front [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east  { set front [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    default { set front [list 0 0 0 0] }
  }
  lassign $front fx0 fy0 fx1 fy1
  set clear [expr {$fx0 >= $cx0 && $fy0 >= $cy0 && $fx1 <= $cx1 && $fy1 <= $cy1}]
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box_um $other]]} { set clear 0 }
  }
  check floorplan_pin_side {$clear} "$name faces its pins $side into a channel of logic"

  # No standard cell inside the halo
  set halo_box [list [expr {$x0 - $target_halo + 0.01}] [expr {$y0 - $target_halo + 0.01}] \
                     [expr {$x1 + $target_halo - 0.01}] [expr {$y1 + $target_halo - 0.01}]]
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isCore]} continue
    if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
    lassign [$cell getLocation] lx ly
    if {[overlap $halo_box [list [um $lx] [um $ly] [expr {[um $lx] + 0.001}] [expr {[um $ly] + 0.001}]]]} {
      incr intruders
    }
  }
  check floorplan_halo {$intruders == 0} "$name has no standard cell within its halo ($intruders found)"
}

# ----------------------------------------------------------------------------
# Pads: sides, supplies, clock position, the west edge and the DAC side
# ----------------------------------------------------------------------------
proc pad_side {inst} {
  global dx0 dy0 dx1 dy1
  lassign [box_um $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [list [list west [expr {$x - $dx0}]] [list east [expr {$dx1 - $x}]] \
                      [list south [expr {$y - $dy0}]] [list north [expr {$dy1 - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

set expected_sides {
  u_pad_dac0_d_*  east    u_pad_dac1_d_*  east    u_pad_dac_clk_e east
  u_pad_dac2_d_*  south   u_pad_dac3_d_*  south   u_pad_dac_clk_s south
  u_pad_clk       west    u_pad_rst_n     west    u_pad_trig      west
  u_pad_tdm_*     west    u_pad_ring_*    west
  u_pad_test_mode north   u_pad_scan_en   north   u_pad_scan_in_* north
  u_pad_scan_out_* north  u_pad_stat_*    north
}
set supplies {
  east  {vdd 1 vss 1 iovdd 1 iovss 1}
  south {vdd 1 vss 1 iovdd 1 iovss 1}
  west  {vdd 2 vss 3 iovdd 1 iovss 1}
  north {vdd 2 vss 1 iovdd 1 iovss 1}
}
set signal_pads 0
set found_supplies {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_pad_*" $name]} continue
  set side [pad_side $inst]
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_(?:[nesw])\d*$} $name -> kind]} {
    dict incr found_supplies "$side $kind"
    continue
  }
  incr signal_pads
  set wanted ""
  foreach {pattern pad_side} $expected_sides {
    if {[string match $pattern $name]} { set wanted $pad_side; break }
  }
  check floorplan_pads {$wanted eq $side} "$name on the $side side (planned: $wanted)"
}
check floorplan_pads {$signal_pads == 48} "$signal_pads signal pads (48 planned)"
dict for {side counts} $supplies {
  dict for {kind count} $counts {
    set have [expr {[dict exists $found_supplies "$side $kind"] ? [dict get $found_supplies "$side $kind"] : 0}]
    check floorplan_pads {$have == $count} "$count $kind pads on the $side side ($have found)"
  }
}

set clock_pad [$block findInst u_pad_clk]
if {$clock_pad ne "NULL"} {
  lassign [box_um $clock_pad] x0 y0 x1 y1
  set middle [expr {($dy0 + $dy1) / 2}]
  set offset [expr {abs(($y0 + $y1) / 2 - $middle)}]
  check floorplan_pads {$offset <= 80.0} [format "clock pad %.1f um from the middle of the west side" $offset]
} else {
  fail "clock pad u_pad_clk is missing"
}

# West signal pads reach the core with no memory within two halos of the edge
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_pad_*" $name] || [pad_side $inst] ne "west"} continue
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_} $name]} continue
  lassign [box_um $inst] x0 y0 x1 y1
  set front [list $cx0 $y0 [expr {$cx0 + 2 * $target_halo}] $y1]
  set clear 1
  foreach macro $macros {
    if {[overlap $front [box_um $macro]]} { set clear 0 }
  }
  check floorplan_pads {$clear} "no memory in front of west pad $name"
}

# East DAC pads stand below the macro column, the memories furthest east
set east_edge 0.0
foreach macro $macros {
  set east_edge [expr {max($east_edge, [lindex [box_um $macro] 2])}]
}
set column_bottom 1e9
foreach macro $macros {
  lassign [box_um $macro] x0 y0 x1 y1
  if {$x1 >= $east_edge - 1.0} { set column_bottom [expr {min($column_bottom, $y0)}] }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_pad_(dac0_d_|dac1_d_|dac_clk_e)} $name]} continue
  lassign [box_um $inst] x0 y0 x1 y1
  check floorplan_pads {($y0 + $y1) / 2 <= $column_bottom} "$name faces the logic below the macro column"
}

# ----------------------------------------------------------------------------
# Power grid layers
# ----------------------------------------------------------------------------
set used {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict set used [[$shape getTechLayer] getName] 1
    }
  }
}
set used [dict keys $used]
foreach layer $grid_layers {
  check floorplan_grid_layers {$layer in $used} "supply grid uses $layer"
}
foreach layer $used {
  check floorplan_grid_layers {$layer in [concat $grid_layers $grid_rail_layer]} "supply shape layer $layer is a grid layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_sync_first {inst} {
  set name [$inst getName]
  if {![regexp {^(.*u_sync[^/.]*)[/.]} $name -> prefix]} { return 0 }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$iterm getMTerm] getName] eq "D" && \
        [string match "$prefix*" [$other getName]]} {
      return 1
    }
  }
  return 0
}

set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set pad_in  [$block findInst u_pad_scan_in_$chain]
  set pad_out [$block findInst u_pad_scan_out_$chain]
  if {$pad_in eq "NULL" || $pad_out eq "NULL"} {
    fail "scan chain $chain has no pads"
    continue
  }
  set start [[$pad_in findITerm p2c] getNet]
  set net [[$pad_out findITerm c2p] getNet]
  set last [driver_of $net]
  set length 0
  set broken 0
  set inst $last
  while {$net ne $start} {
    set inst [driver_of $net]
    if {$inst eq ""} { set broken 1; break }
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match "sg13g2_dllr*" $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set broken 1
      break
    }
    if {$length > 1000000} { set broken 1; break }
  }
  check floorplan_scan_chains {!$broken && $length > 0} "scan chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  if {$last ne "" && [string match "sg13g2_sdf*" [[$last getMaster] getName]]} {
    check floorplan_scan_chains {![is_sync_first $last]} "scan chain $chain does not end on a synchronizer's first stage ([$last getName])"
  }
  lappend lengths $length
}
if {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  check floorplan_scan_chains {$spread <= $chain_balance} [format "scan chains %s balanced within %.2f%% (limit %.0f%%)" $lengths $spread $chain_balance]
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} { incr scan_flops } elseif {[string match "sg13g2_df*" $master]} { incr plain_flops }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
check floorplan_scan_chains {$plain_flops == 0 && $chained == $scan_flops} \
  "every flop is on a chain ($chained of $scan_flops scan flops, $plain_flops without scan)"

# ============================================================================
# Verdict
# ============================================================================
dict for {key row} $pending {
  if {![dict exists $failing $key]} {
    fail "pending row '$key' has nothing failing under it and must be removed"
  }
}
puts ""
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures of $checks checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $checks checks"
