# ============================================================================
# route.tcl
# Global-route capacity and layers for signals
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, since the grid owns the top metals. Metal2
# carries the macro and cell pins and is derated the most. At 0.50 the first
# detailed-routing round left 53,225 markers, almost all on Metal2. At 0.65,
# with Metal3 at 0.50 or 0.30, global routing overflowed beside the column of
# memories and did not converge in 30 rounds (runs/global_route.rst).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# More rounds for the last overflow between the memories
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 50 -congestion_report_iter_step 5 -verbose"

# The flow's own repair at this stage reroutes incrementally, which in run
# full1 was still fighting congestion beside the memories after 50 minutes.
# flow/grt_repair.tcl repairs on global-route parasitics instead, with bounded
# cell moves, and routes the repaired placement afresh.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
