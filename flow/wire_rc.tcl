# ============================================================================
# wire_rc.tcl
# Wire and via RC fitted to the routed chip's extraction
# ============================================================================

# The platform's values put placement 35 to 50% under the extracted load of
# the long nets that set the routed slack (runs/rc_correlation.rst). These
# are least-squares fits of the flow's RCX result on run sign2's 33,151
# routed nets, with the 1.12 and 0.88 capacitance scale that sign-off applies
# at its slow and fast corners. Placement and the tree see no layers, so
# their signal value is the layer mix of the routed nets times the mean
# routed-to-Steiner length ratio of nets over 300 um (1.18).

# ----------------------------------------------------------------------------
# Layers, for global-route estimates
# ----------------------------------------------------------------------------
#                  layer    res (kohm/um)  cap (pF/um, nominal)
set ldg_layer_rc {
                   Metal1   4.37e-04       1.00e-10
                   Metal2   4.37e-04       1.837e-04
                   Metal3   4.40e-04       1.978e-04
                   Metal4   4.35e-04       1.954e-04
                   Metal5   4.40e-04       2.113e-04
}
set ldg_via_res 2.0e-02
set ldg_signal_cap 1.983e-04
set ldg_clock_cap  1.936e-04
set ldg_wire_res   4.39e-04
set ldg_detour     1.18

# A session with one corner takes the slow values.
set ldg_rc_corners {}
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[sta::find_scene $corner] ne "NULL"} {
    lappend ldg_rc_corners [list -corner $corner] $scale
  }
}
if {[llength $ldg_rc_corners] == 0} {
  set ldg_rc_corners [list {} 1.12]
}

foreach {corner scale} $ldg_rc_corners {
  foreach {layer res cap} $ldg_layer_rc {
    set_layer_rc {*}$corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner -via $via -resistance $ldg_via_res
  }
  set_layer_rc {*}$corner -via TopVia1 -resistance 0.4e-03
  set_layer_rc {*}$corner -via TopVia2 -resistance 0.22e-03

  # Wires without a layer
  set_wire_rc {*}$corner -signal -resistance [expr {$ldg_wire_res * $ldg_detour}] \
    -capacitance [expr {$ldg_signal_cap * $scale * $ldg_detour}]
  set_wire_rc {*}$corner -clock -resistance $ldg_wire_res \
    -capacitance [expr {$ldg_clock_cap * $scale}]
}
