# ============================================================================
# floorplan.tcl
# Die and core outline from the synthesized area
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
# Buffers that ABC left behind are taken out first, so that the outline follows
# the logic and not the mapper's buffering.
remove_buffers

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ldg_um [$master getWidth]] * [ldg_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# ----------------------------------------------------------------------------
# Core side
# ----------------------------------------------------------------------------
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
if {[info exists ::env(LDG_CORE_SIDE)] && $::env(LDG_CORE_SIDE) ne ""} {
  set side $::env(LDG_CORE_SIDE)
  puts "LDG: core side fixed at $side um"
} else {
  set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
}
puts [format "LDG: %d cells, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
set width  [expr {ceil($side / $::ldg(site_width)) * $::ldg(site_width)}]
set height [expr {ceil($side / $::ldg(row_height)) * $::ldg(row_height)}]

# The scripts stay legal beyond the planned range, so an outline outside it is
# reported here and held to the range by the floorplan check.
if {$width < $::ldg(core_side_min) || $width > $::ldg(core_side_max)} {
  puts "LDG: core side [format %.1f $width] um is outside the planned\
        $::ldg(core_side_min) to $::ldg(core_side_max) um"
}

# The core corner sits on the site grid across and on the row grid upwards,
# so that rows and tracks start together.
set margin   [expr {$::ldg(pad_depth) + $::ldg(pad_clearance)}]
set offset_x [expr {ceil($margin / $::ldg(site_width)) * $::ldg(site_width)}]
set offset_y [expr {ceil($margin / $::ldg(row_height)) * $::ldg(row_height)}]
set die      [expr {ceil(max($width + 2 * $offset_x, $height + 2 * $offset_y))}]

set ::env(DIE_AREA)  [list 0 0 $die $die]
set ::env(CORE_AREA) [list $offset_x $offset_y [expr {$offset_x + $width}] [expr {$offset_y + $height}]]

puts [format "LDG: core %.2f x %.2f um, die %.0f um, starting utilization %.2f%%" \
  $width $height $die [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
