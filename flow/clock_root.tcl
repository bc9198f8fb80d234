# ============================================================================
# clock_root.tcl
# Root clock gate fixed at the core centre
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

lassign [ldg_core_box] core_x0 core_y0 core_x1 core_y1
set side [expr {min($core_x1 - $core_x0, $core_y1 - $core_y0)}]

# The root gate stands fixed at the core centre, where the clock trunk from the
# west pad ends and the gated tree starts.
set gate   [ldg_root_gate]
set centre_x [expr {$core_x0 + floor($side / 2.0 / $::ldg(site_width)) * $::ldg(site_width)}]
set centre_y [expr {$core_y0 + floor($side / 2.0 / $::ldg(row_height)) * $::ldg(row_height)}]
set orient R0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[ldg_dbu $centre_y] >= [$box yMin] && [ldg_dbu $centre_y] < [$box yMax] && \
      [ldg_dbu $centre_x] >= [$box xMin] && [ldg_dbu $centre_x] < [$box xMax]} {
    set orient [$row getOrient]
    break
  }
}
place_inst -name [$gate getName] -location [list $centre_x $centre_y] -orientation $orient -status FIRM
puts [format "LDG: root gate %s at (%.2f, %.2f) %s" [$gate getName] $centre_x $centre_y $orient]
