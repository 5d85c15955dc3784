# ==============================================================================
# route.tcl : top routing layers and bars
# ==============================================================================

# Layers: the partitions block M1 to M6 whole, so the top crosses them on M7
set signal_layers     M2-M7
set clock_layers      M5-M7

# Global route capacity held back on each layer for pin access and vias
set layer_adjustments {
  M2  0.40
  M3  0.25
  M4  0.15
  M5  0.15
  M6  0.15
  M7  0.15
}

# With the port strip kept for port registers, the placed top routed
# globally without overflow in four extra rounds; the only nets across the
# partitions' height are the output bus, which the router takes down the
# channels between them.
set global_route_options {-congestion_iterations 50}

# Hold at global route reads 4 to 6 ps better than after extraction, so
# repair there keeps a wider margin than the ECO. The bars gate detailed
# route (ps).
set route_hold_margin 15
set eco_hold_margin   8
set setup_bar         -20
set hold_bar          0
