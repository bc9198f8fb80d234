# ============================================================================
# views.tcl
# Hand-off views of the routed chip at one corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS)
set views   $::env(VIEWS)
file mkdir $views

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# One corner per session, because with several loaded a timing view takes the
# slow corner's clock-to-output.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES); set cap_scale 1.12 }
  typ  { set libs $::env(TYP_LIB_FILES);  set cap_scale 1.0 }
  fast { set libs $::env(FAST_LIB_FILES); set cap_scale 0.88 }
  default { error "LDG: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flow's rules give nominal wires. Every capacitance is scaled by 1.12 at
# the slow corner and 0.88 at the fast one through the SPEF's C_UNIT, as
# sign-off scales its own extraction; resistance stays nominal.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/ldg_chip_$corner.spef.nominal
write_spef $nominal

set spef $views/ldg_chip_$corner.spef
set source [open $nominal r]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    puts $target "*C_UNIT $cap_scale PF"
    set scaled 1
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $nominal
if {!$scaled} { error "LDG: $spef has no *C_UNIT 1 PF line to scale" }
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ldg_chip_$corner $views/ldg_chip_$corner.lib

if {$corner ne "typ"} { exit }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells without a signal pin (fill, decap, corners) stay out of the logical
# netlist, so that it matches the extracted nets; antenna diodes and bond pads
# stay in. The netlist with supply pins keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $views/ldg_chip.v
write_verilog -include_pwr_gnd $views/ldg_chip_pg.v

# ----------------------------------------------------------------------------
# Abstract and layout
# ----------------------------------------------------------------------------
write_abstract_lef $views/ldg_chip.lef
file copy -force $results/6_final.gds $views/ldg_chip.gds

# ----------------------------------------------------------------------------
# Constraints of every mode
# ----------------------------------------------------------------------------
# Each mode is read into its own timer mode and written out resolved, with
# clocks propagated as after the tree.
foreach mode {func shift capture bist} {
  if {$mode ne "func"} {
    read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
    set_mode $mode
  }
  set sdc $views/ldg_chip_$mode.sdc
  write_sdc -no_timestamp -digits 6 $sdc.tmp
  set target [open $sdc w]
  puts $target "# ldg_chip_$mode.sdc: written by flow/views.tcl from constraints/$mode.sdc"
  puts $target "# Units: ns, pF. Time with propagated clocks, on-chip variation and"
  puts $target "# recovery, removal and clock-gating checks enabled."
  set source [open $sdc.tmp r]
  fcopy $source $target
  close $source
  close $target
  file delete $sdc.tmp
}
