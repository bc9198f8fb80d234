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

