# ============================================================================
# route.tcl
# Global-route capacity and layers for signals
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5, since the grid owns the top metals. Metal2
# carries the macro and cell pins and is derated the most. With 0.50, 0.30 and
# 0.10 the first detailed-routing round left 53,225 markers, almost all on
# Metal2 in the channels between the memories, while Metal4 and Metal5 were a
# fifth used (runs/global_route.rst): the guides now leave Metal2 and Metal3
# more room and send more wire up.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
