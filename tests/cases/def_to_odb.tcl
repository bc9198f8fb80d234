# ============================================================================
# def_to_odb.tcl
# Test database from a DEF and the kit LEFs
# ============================================================================
#
# CASE_DEF=tests/cases/NAME.def CASE_ODB=build/checks/NAME.odb \
#   openroad -exit -no_init tests/cases/def_to_odb.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_def $::env(CASE_DEF)
file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
