# ============================================================================
# pdn.tcl
# Core ring, top-metal mesh and Metal5 straps over the memories
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring takes the current of the twelve core supply pads. TopMetal2 shapes
# wider than 5 um keep 5 um from their neighbours, so ring and straps are
# spaced at 5 um or more.
#
# Each Metal1 rail meets a via stack once per TopMetal1 pitch. At 50.4 um a
# cluster of clock buffers took one VDD rail of run sign7 to 64.9% of its DC
# limit, so the straps stand at half that pitch. 2.2 um is the narrowest strap
# that holds two TopVia1 cuts, which the 2 um Metal5 straps over the memories
# need (Metal5 takes two cuts from 1.4 um wide).
set ring_width     10.0
set ring_spacing   5.0
set tm1_width      2.2
set tm1_pitch      25.2
set tm2_width      6.0
set tm2_pitch      50.4

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Memory grids
# ----------------------------------------------------------------------------
# The memories bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes that run
# across the macro. Metal5 straps cross them and join the TopMetal1 straps.
set memory_masters {}
foreach name $::ldg(macros) {
  set master [[[ldg_find_macro $name] getMaster] getName]
  if {$master ni $memory_masters} {
    lappend memory_masters $master
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells $memory_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
