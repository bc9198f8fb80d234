# ============================================================================
# route.tcl
# Global-route capacity and layers for signals
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, since the grid owns the top metals. Metal2
# carries the macro and cell pins and is derated the most. With 0.50 on Metal2
# the first detailed-routing round left 53,225 markers, almost all on Metal2,
# while Metal4 was a fifth used, so vertical wires are pushed up to Metal4.
# Horizontal capacity stays as it was: 0.50 on Metal3 overflowed beside the
# column of memories (runs/global_route.rst).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
