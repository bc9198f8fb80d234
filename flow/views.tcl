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
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typ  { set libs $::env(TYP_LIB_FILES) }
  default { error "LDG: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing view
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ldg_chip_$corner.spef
read_spef $views/ldg_chip_$corner.spef
write_timing_model -library_name ldg_chip_$corner $views/ldg_chip_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------
if {$corner eq "typ"} {
  write_verilog $views/ldg_chip.v
  write_abstract_lef $views/ldg_chip.lef
  write_sdc -no_timestamp $views/ldg_chip.sdc
  file copy -force $results/6_final.gds $views/ldg_chip.gds
}
