# ============================================================================
# grt_repair.tcl
# Repair on global-route parasitics, then a fresh global route
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

proc ldg_grt_summary {label} {
  puts "LDG: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The guides give long nets their detours round the memories, which the
# placement estimate misses by up to three times (runs/rc_correlation.rst).
# After the antenna repair ahead of this hook the resizer refuses to start
# (EST-0104, run t1) until a placement estimate has cleared the nets that the
# diodes changed.
estimate_parasitics -placement
estimate_parasitics -global_routing
ldg_grt_summary "global route before repair"
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -setup
estimate_parasitics -global_routing

# Hold is left to the tree stage. In run t2 the guides read the memories'
# data inputs 0.48 ns short of hold where the tree stage had met them, and
# the thousand buffers that a repair here added beside the memories left the
# fresh route with overflow after 50 rounds.
ldg_grt_summary "global route after repair"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# New and resized cells may move at most 60 um across and 20 um up or down, so
# that nets keep the route they were repaired for. In run full1 the unbounded
# legalizer moved cells by up to 225 um beside the memories.
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
  puts "LDG: bounded legalization failed ($message), legalizing without a bound"
  detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Fresh global route
# ----------------------------------------------------------------------------
# Routing the repaired placement from scratch took minutes, where the
# incremental reroute of run full1 was still fighting congestion after 50.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
repair_antennas -iterations 5
check_placement -verbose
estimate_parasitics -global_routing
ldg_grt_summary "global route after the fresh route"
