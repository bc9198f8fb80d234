# ============================================================================
# macros.tcl
# Memory placement from the data flow, halos and row cuts
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
lassign [ldg_core_box] core_x0 core_y0 core_x1 core_y1
set side [expr {min($core_x1 - $core_x0, $core_y1 - $core_y0)}]
set plan [ldg_macro_plan $side]

set halo [ldg_dbu $::ldg(halo)]
foreach name $::ldg(macros) {
  set inst [ldg_find_macro $name]
  lassign [dict get $plan $name] x y orient

  # Up to the site grid across, so that no gap shrinks below its minimum,
  # unless that pushes the macro past the core, and down to 10 nm upwards.
  set width [ldg_um [[$inst getMaster] getWidth]]
  set snapped [expr {ceil($x / $::ldg(site_width)) * $::ldg(site_width)}]
  if {$snapped + $width > $core_x1 - $core_x0} {
    set snapped [expr {floor($x / $::ldg(site_width)) * $::ldg(site_width)}]
  }
  set x [expr {$core_x0 + $snapped}]
  set y [expr {$core_y0 + floor($y / 0.01) * 0.01}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "LDG: %-14s %-8s at (%8.2f, %8.2f) %s" $name [[$inst getMaster] getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows within the halo are removed, so no cell can stand there. The tapcell
# step cuts again without a halo, which then changes nothing.
cut_rows -halo_width_x $::ldg(halo) -halo_width_y $::ldg(halo)

# Hard blockages over the same halos keep the global placer out of them too.
foreach name $::ldg(macros) {
  set box [[ldg_find_macro $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
}


# ----------------------------------------------------------------------------
# Pin-to-pin channels
# ----------------------------------------------------------------------------
# Between the two memories of a pin-to-pin pair, the halos leave 20 um of rows
# along a 785 um (column) or 417 um (lanes) edge, open only at its ends. In
# run sign3b the placer filled them, the clock tree reached into them round
# the column (a 740 um leaf-level net routed over 3,160 um, 0.73 ns at the fast
# corner), and in run sign3 the repair on the guides overfilled them, so that
# legalization moved 229 cells by up to 242 um along them. With
# LDG_CHANNEL_BLOCK = 1 a hard blockage keeps the global placer out of them;
# flow/place.tcl takes it away again, so that the tree's buffers for the
# memories' clock pins and the repair's buffers find room there.
if {[info exists ::env(LDG_CHANNEL_BLOCK)] && $::env(LDG_CHANNEL_BLOCK)} {
  foreach channel [ldg_pair_channels] {
    lassign $channel lower upper x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
    puts [format "LDG: channel %s-%s blocked for global placement, (%.2f %.2f) to (%.2f %.2f)" \
            $lower $upper [ldg_um $x0] [ldg_um $y0] [ldg_um $x1] [ldg_um $y1]]
  }
}
