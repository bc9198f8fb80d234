# ============================================================================
# snapshot.tcl
# DEF of a stage for the layout picture
# ============================================================================

read_db $::env(SNAPSHOT_ODB)
write_def $::env(SNAPSHOT_DEF)
