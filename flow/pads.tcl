# ============================================================================
# pads.tcl
# Pad ring: sites, pad order per side, corners, fill, bond pads
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supply connections of the ring
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------
set pad_depth [expr {$::ldg(pad_depth) - $::ldg(seal_offset)}]
make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $::ldg(seal_offset)

# ----------------------------------------------------------------------------
# Pad positions
# ----------------------------------------------------------------------------
set die        [ldg_um [[[ord::get_db_block] getDieArea] xMax]]
set row_start  $::ldg(pad_depth)
set row_end    [expr {$die - $::ldg(pad_depth)}]
set pad_width  80.0
lassign [ldg_core_box] core_x0 core_y0 core_x1 core_y1

# Centres at an even pitch over [low, high], on whole microns.
proc ldg_spread {count low high} {
  set pitch [expr {($high - $low) / double($count)}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [expr {round($low + ($i + 0.5) * $pitch)}]
  }
  return $centres
}

# place_pad takes the lower edge of the pad along its row
proc ldg_place_row {row names centres} {
  foreach name $names centre $centres {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "LDG: pad $name is not in the netlist"
    }
    place_pad -row $row -location [expr {$centre - 40}] $name
  }
}

foreach side {west north south} row {IO_WEST IO_NORTH IO_SOUTH} {
  set names [ldg_pad_order $side]
  ldg_place_row $row $names [ldg_spread [llength $names] $row_start $row_end]
}

# The east DAC pads stand below the macro column and face shapers 0 and 1.
# The side's four supply pads share the part of the row beside the column.
set plan [ldg_macro_plan [expr {min($core_x1 - $core_x0, $core_y1 - $core_y0)}]]
set column_bottom [expr {$core_y0 + [lindex [dict get $plan u_tone_sine] 1]}]
set east [ldg_pad_order east]
set east_signals  [lrange $east 0 12]
set east_supplies [lrange $east 13 end]
set signal_top [expr {min($column_bottom + $pad_width / 2.0, $row_end)}]
if {($signal_top - $row_start) < 13 * $pad_width} {
  error "LDG: east DAC pads need [expr {13 * $pad_width}] um below the macro column,\
         [expr {$signal_top - $row_start}] um are free"
}
ldg_place_row IO_EAST [concat $east_signals $east_supplies] \
  [concat [ldg_spread 13 $row_start $signal_top] \
          [ldg_spread [llength $east_supplies] $signal_top $row_end]]

# ----------------------------------------------------------------------------
# Corners, fill and bond pads
# ----------------------------------------------------------------------------
place_corners sg13g2_Corner

set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
