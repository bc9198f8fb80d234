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
# legalization moved 229 cells by up to 242 um along them. With LDG_CHANNEL_
# BLOCK = 1 no cell stands there: the rows are cut and a hard blockage covers
# the channel. The memories' nets run along it on the routing layers.
if {[info exists ::env(LDG_CHANNEL_BLOCK)] && $::env(LDG_CHANNEL_BLOCK)} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  foreach {lower upper} {u_tone_sine u_corr_sine u_tone_state u_tone_param \
                         u_hist1 u_hist0 u_hist3 u_hist2} {
    set lbox [[ldg_find_macro $lower] getBBox]
    set ubox [[ldg_find_macro $upper] getBBox]
    set x0 [expr {max([$core xMin], min([$lbox xMin], [$ubox xMin]) - $halo)}]
    set x1 [expr {min([$core xMax], max([$lbox xMax], [$ubox xMax]) + $halo)}]
    set y0 [$lbox yMax]
    set y1 [$ubox yMin]
    if {$y1 <= $y0} { error "LDG: $upper does not stand above $lower" }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    set cut 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      set site  [$row getSite]
      set width [$site getWidth]
      set name  [$row getName]
      lassign [$row getOrigin] ox oy
      set orient [$row getOrient]
      set count  [$row getSiteCount]
      odb::dbRow_destroy $row
      set left [expr {($x0 - $ox) / $width}]
      if {$left > 0} {
        odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL $left $width
      }
      set start [expr {($x1 + $width - 1 - $ox) / $width}]
      if {$start < $count} {
        odb::dbRow_create $block ${name}_e $site [expr {$ox + $start * $width}] $oy $orient \
          HORIZONTAL [expr {$count - $start}] $width
      }
      incr cut
    }
    puts [format "LDG: channel %s-%s blocked, (%.2f %.2f) to (%.2f %.2f), %d rows cut" \
            $lower $upper [ldg_um $x0] [ldg_um $y0] [ldg_um $x1] [ldg_um $y1] $cut]
  }
}
