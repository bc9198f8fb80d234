# ============================================================================
# trunk_width.tcl
# Clock trunk pin stubs widened to the trunk rule
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set database $::env(TRUNK_DB)
set reports  $::env(TRUNK_REPORTS)
file mkdir $reports
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wire paths
# ----------------------------------------------------------------------------
# A routed wire as a list of paths, each {layer type rule items}. The Tcl
# decoder cannot return a patch rectangle, so patches are read from the wire's
# own data, where each is an opcode (14) and four offsets in turn. The detailed
# router writes every wire and via as a path of its own, and any other
# opcode stops the step.
proc ldg_wire_paths {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END}
  set paths {}
  set current {}
  while {1} {
    set name [lindex $names [$decoder next]]
    if {$name eq "END"} break
    switch $name {
      PATH {
        if {$current ne {}} { lappend paths $current }
        set current [list [$decoder getLayer] [$decoder getWireType] NULL {}]
      }
      RULE      { lset current 2 [$decoder getRule] }
      POINT     { lset current 3 [concat [lindex $current 3] [list [list point {*}[$decoder getPoint]]]] }
      POINT_EXT { lset current 3 [concat [lindex $current 3] [list [list point {*}[$decoder getPoint_ext]]]] }
      VIA       { lset current 3 [concat [lindex $current 3] [list [list via [$decoder getVia]]]] }
      TECH_VIA  { lset current 3 [concat [lindex $current 3] [list [list techvia [$decoder getTechVia]]]] }
      RECT {
        set patch [lindex $patches 0]
        set patches [lrange $patches 1 end]
        lset current 3 [concat [lindex $current 3] [list [list rect {*}$patch]]]
      }
      default {
        error "LDG: [[$wire getNet] getName] has a $name in its wire, which this step does not rewrite"
      }
    }
  }
  if {$current ne {}} { lappend paths $current }
  return $paths
}

proc ldg_write_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        point   { $encoder addPoint {*}$values }
        via     { $encoder addVia {*}$values }
        techvia { $encoder addTechVia {*}$values }
        rect    { $encoder addRect {*}$values }
      }
    }
  }
  $encoder end
}

# The rectangle of a two-point path at a width, with each end's extension
# (half the width unless the point gives one)
proc ldg_segment_box {path width} {
  lassign [lindex $path 3] first second
  lassign $first  - x0 y0 extension0
  lassign $second - x1 y1 extension1
  if {$extension0 eq ""} { set extension0 [expr {$width / 2}] }
  if {$extension1 eq ""} { set extension1 [expr {$width / 2}] }
  set half [expr {$width / 2}]
  if {$x0 == $x1} {
    list [expr {$x0 - $half}] [expr {min($y0, $y1) - ($y0 <= $y1 ? $extension0 : $extension1)}] \
         [expr {$x0 + $half}] [expr {max($y0, $y1) + ($y0 <= $y1 ? $extension1 : $extension0)}]
  } else {
    list [expr {min($x0, $x1) - ($x0 <= $x1 ? $extension0 : $extension1)}] [expr {$y0 - $half}] \
         [expr {max($x0, $x1) + ($x0 <= $x1 ? $extension1 : $extension0)}] [expr {$y0 + $half}]
  }
}

proc ldg_um_box {box} {
  return [format "(%.3f %.3f)-(%.3f %.3f)" {*}[lmap value $box { ldg_um $value }]]
}

# ----------------------------------------------------------------------------
# Narrow segments of the trunk
# ----------------------------------------------------------------------------
# The detailed router tapers a net of a non-default rule to the layer's
# minimum width inside a few tracks of each pin, so the trunk reaches every
# pin with a stub of 0.2 um. The installed release offers no switch for this
# short of a rebuild. Each such segment is given the rule's width here, on
# its own centre line and with its own ends, where the wider shape keeps the
# layer's spacing to every shape of another net.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "LDG: no clock_trunk rule in $database" }
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} { lappend trunk $net }
}
if {[llength $trunk] == 0} { error "LDG: no net has the clock_trunk rule" }

set stubs {}
set wire_paths {}
foreach net $trunk {
  if {[$net getWire] eq "NULL"} { error "LDG: trunk net [$net getName] is not routed" }
  set paths [ldg_wire_paths [$net getWire]]
  dict set wire_paths $net $paths
  for {set index 0} {$index < [llength $paths]} {incr index} {
    set path [lindex $paths $index]
    lassign $path layer type path_rule items
    if {$path_rule ne "NULL" || [llength $items] != 2} continue
    if {[lindex $items 0 0] ne "point" || [lindex $items 1 0] ne "point"} continue
    set width [$layer getWidth]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { error "LDG: clock_trunk has no width on [$layer getName]" }
    if {$width >= 2 * [$layer getMinWidth]} continue
    set target [$layer_rule getWidth]
    set wide [lreplace $path 2 3 $layer_rule [lmap item $items {
      lassign $item - x y extension
      list point $x $y [expr {$extension eq "" ? $width / 2 : $extension}]
    }]]
    lappend stubs [dict create net $net index $index layer $layer rule $layer_rule \
                     before [ldg_segment_box $path $width] after [ldg_segment_box $wide $target] \
                     path $wide status widened reason ""]
  }
}
puts "LDG: [llength $stubs] trunk segments below the rule's width on [llength $trunk] nets"

# ----------------------------------------------------------------------------
# Shapes of other nets near the stubs
# ----------------------------------------------------------------------------
# Pins, cell obstructions, wires, vias, patches and the grid within reach of
# each widened stub, as {layer box net owner}
set reach [expr {round(2.0 * $dbu)}]
proc ldg_near {box} {
  foreach stub $::stubs {
    lassign [dict get $stub after] x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    if {$a1 >= $x0 - $::reach && $a0 <= $x1 + $::reach && $b1 >= $y0 - $::reach && $b0 <= $y1 + $::reach} {
      return 1
    }
  }
  return 0
}

proc ldg_orient_point {orient ox oy x y} {
  switch $orient {
    R0    { list [expr {$x + $ox}]  [expr {$y + $oy}] }
    R90   { list [expr {-$y + $ox}] [expr {$x + $oy}] }
    R180  { list [expr {-$x + $ox}] [expr {-$y + $oy}] }
    R270  { list [expr {$y + $ox}]  [expr {-$x + $oy}] }
    MY    { list [expr {-$x + $ox}] [expr {$y + $oy}] }
    MYR90 { list [expr {-$y + $ox}] [expr {-$x + $oy}] }
    MX    { list [expr {$x + $ox}]  [expr {-$y + $oy}] }
    MXR90 { list [expr {$y + $ox}]  [expr {$x + $oy}] }
  }
}

proc ldg_placed_box {inst box} {
  lassign [$inst getOrigin] ox oy
  lassign [ldg_orient_point [$inst getOrient] $ox $oy [$box xMin] [$box yMin]] x0 y0
  lassign [ldg_orient_point [$inst getOrient] $ox $oy [$box xMax] [$box yMax]] x1 y1
  list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

# Metal boxes of a via placed at x y
proc ldg_via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
  }
  return $boxes
}

set others {}

# Pins and obstructions of cells and pads
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  if {![ldg_near [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]} continue
  foreach iterm [$inst getITerms] {
    set owner "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [$iterm getNet]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          error "LDG: $owner has a via in its pin, which this step does not place"
        }
        lappend others [list [$box getTechLayer] [ldg_placed_box $inst $box] $net "pin $owner"]
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq "NULL"} {
      error "LDG: [$inst getName] has a via in its obstruction, which this step does not place"
    }
    lappend others [list [$box getTechLayer] [ldg_placed_box $inst $box] "" "obstruction of [$inst getName]"]
  }
}

# Routed wires, vias and patches
set path_itr   [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set near 0
  $path_itr begin $wire
  while {!$near && [$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $wire_shape]} {
      set shape [$wire_shape cget -shape]
      if {[ldg_near [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  foreach path [ldg_wire_paths $wire] {
    lassign $path layer type path_rule items
    set width [expr {$path_rule eq "NULL" ? [$layer getWidth] : [$path_rule getWidth]}]
    set last {}
    foreach item $items {
      switch [lindex $item 0] {
        point {
          if {$last ne {}} {
            lappend others [list $layer [ldg_segment_box [list {} {} {} [list $last $item]] $width] $net \
                              "wire of [$net getName]"]
          }
          set last $item
        }
        via - techvia {
          lassign $last - x y
          foreach box [ldg_via_boxes [lindex $item 1] $x $y] {
            lappend others [list {*}$box $net "via of [$net getName]"]
          }
        }
        rect {
          lassign $last - x y
          lassign $item - dx0 dy0 dx1 dy1
          lappend others [list $layer [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]] \
                            $net "patch of [$net getName]"]
        }
      }
    }
  }
}

# Power grid
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![ldg_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach placed [ldg_via_boxes $via {*}[$box getViaXY]] {
          lappend others [list {*}$placed $net "grid via of [$net getName]"]
        }
      } else {
        lappend others [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                          $net "grid of [$net getName]"]
      }
    }
  }
}

# Top-level pins and blockages
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend others [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        [$bterm getNet] "pin [$bterm getName]"]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend others [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    "" "blockage"]
}

# ----------------------------------------------------------------------------
# Spacing of each widened stub
# ----------------------------------------------------------------------------
# Spacing follows the layer's table, looked up at the wider of the two shapes
# and their parallel run. A corner is measured across the diagonal. The
# rule's own spacing (0.42 um) is reported but not required, since the
# router keeps only the layer's spacing round the stubs as it leaves them.
set checked {}
foreach stub $stubs {
  set net   [dict get $stub net]
  set layer [dict get $stub layer]
  lassign [dict get $stub after] x0 y0 x1 y1
  set closest ""
  set margin 1e9
  foreach other $others {
    lassign $other other_layer box other_net owner
    if {$other_layer ne $layer || $other_net eq $net} continue
    lassign $box a0 b0 a1 b1
    set dx [expr {max($a0 - $x1, $x0 - $a1, 0)}]
    set dy [expr {max($b0 - $y1, $y0 - $b1, 0)}]
    if {$dx > 0} {
      set run [expr {min($y1, $b1) - max($y0, $b0)}]
    } else {
      set run [expr {min($x1, $a1) - max($x0, $a0)}]
    }
    set width [expr {max(min($x1 - $x0, $y1 - $y0), min($a1 - $a0, $b1 - $b0))}]
    set required [$layer findV55Spacing $width [expr {max($run, 0)}]]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance - $required < $margin} {
      set margin [expr {$distance - $required}]
      set closest [format "%s at %.3f um (%.3f um required, rule %.3f um)" $owner [ldg_um $distance] \
                     [ldg_um $required] [ldg_um [[dict get $stub rule] getSpacing]]]
    }
  }
  dict set stub closest $closest
  if {$margin < 0} {
    dict set stub status kept
    dict set stub reason "too close to $closest"
  }
  lappend checked $stub
}
set stubs $checked

# ----------------------------------------------------------------------------
# Widening
# ----------------------------------------------------------------------------
proc ldg_rewrite {net} {
  set paths [dict get $::wire_paths $net]
  foreach stub $::stubs {
    if {[dict get $stub net] ne $net || [dict get $stub status] ne "widened"} continue
    lset paths [dict get $stub index] [dict get $stub path]
  }
  ldg_write_paths [$net getWire] $paths
}
foreach net $trunk {
  ldg_rewrite $net
}

# ----------------------------------------------------------------------------
# Detailed router's check round the stubs
# ----------------------------------------------------------------------------
# The router reads the database once a session and keeps its own copy, so its
# check runs here ahead of any other router command. A stub that draws a
# marker within the largest spacing of its widened shape is put back as the
# router left it.
set bloat [expr {round(5.0 * $dbu)}]
set halo  [expr {round(0.3 * $dbu)}]
set markers {}
foreach stub $stubs {
  if {[dict get $stub status] ne "widened"} continue
  lassign [dict get $stub after] x0 y0 x1 y1
  set region [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  set report $reports/trunk_width_drc_[llength $markers].rpt
  drt::check_drc -box $region -output_file $report -marker_name trunk_width
  set category [$block findMarkerCategory trunk_width]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  set found {}
  set violations 0
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {violation type: (.*)} $line - type]} {
      incr violations
      continue
    }
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
           $line - a0 b0 a1 b1 marker_layer]} {
      lappend found [list {*}[lmap value [list $a0 $b0 $a1 $b1] { ldg_dbu $value }] "$type on $marker_layer"]
    }
  }
  close $handle
  if {[llength $found] != $violations} {
    error "LDG: $report holds $violations violations, of which [llength $found] could be read"
  }
  set touching {}
  foreach entry $found {
    lassign $entry a0 b0 a1 b1 name
    if {$a1 >= $x0 - $halo && $a0 <= $x1 + $halo && $b1 >= $y0 - $halo && $b0 <= $y1 + $halo} {
      lappend touching $name
    }
  }
  lappend markers [list [llength $found] $touching]
}

set index 0
set reverted {}
set final {}
foreach stub $stubs {
  if {[dict get $stub status] eq "widened"} {
    lassign [lindex $markers $index] count touching
    incr index
    dict set stub markers $count
    if {[llength $touching] > 0} {
      dict set stub status kept
      dict set stub reason "router check: [join [lsort -unique $touching] {, }]"
      lappend reverted [dict get $stub net]
    }
  }
  lappend final $stub
}
set stubs $final
foreach net [lsort -unique $reverted] {
  ldg_rewrite $net
}

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------
set handle [open $reports/trunk_width.rpt w]
set widened 0
foreach stub $stubs {
  set line [format "%-8s %-28s %-7s %s -> %s" [dict get $stub status] [[dict get $stub net] getName] \
              [[dict get $stub layer] getName] [ldg_um_box [dict get $stub before]] [ldg_um_box [dict get $stub after]]]
  append line "\n         closest: [dict get $stub closest]"
  if {[dict exists $stub markers]} { append line ", router check [dict get $stub markers] markers within 5 um" }
  if {[dict get $stub reason] ne ""} { append line "\n         [dict get $stub reason]" }
  puts $handle $line
  puts "LDG: $line"
  if {[dict get $stub status] eq "widened"} { incr widened }
}
close $handle
puts "LDG: $widened of [llength $stubs] trunk stubs widened to the clock_trunk rule"
write_db $database
puts "LDG: written $database"
