# ============================================================================
# extract_nominal.tcl
# Nominal-RC extraction of a routed database with the flow's rules
# ============================================================================
#
# ODB=5_2_route_drt.odb OUT=nominal.spef RCX_RULES=<kit rules> \
#   openroad -no_init -no_splash -exit flow/extract_nominal.tcl
#
# A report input for flow/clock_pin_slew.tcl. The database is read and
# discarded, never written: extraction rewrites the wires (flow/eco.tcl).
foreach key {ODB OUT RCX_RULES} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "FAIL  extraction: $key is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(RCX_RULES)] {
  if {![file readable $file]} {
    puts "FAIL  extraction: cannot read $file"
    exit 1
  }
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)
