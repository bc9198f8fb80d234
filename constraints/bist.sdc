# ============================================================================
# bist.sdc
# Memory BIST mode: functional clocks with BIST running
# ============================================================================

# BIST runs on the functional clocks and pins, and no port selects it, so the
# functional constraints apply unchanged. The BIST paths into the memories are
# timed by them as well.
source [file join [file dirname [info script]] func.sdc]
