# ==============================================================================
# route.tcl : channel partition routing layers and bars
# ==============================================================================

# Layers
set signal_layers     M2-M6
set clock_layers      M4-M6

# Global route capacity held back on each layer for pin access and vias
set layer_adjustments {
  M2  0.40
  M3  0.25
  M4  0.15
  M5  0.15
  M6  0.15
}

# Hold at global route reads 4 to 6 ps better than after extraction, so
# repair there keeps a wider margin than the ECO, which then seldom has to
# route again. The bars gate detailed route (ps).
set route_hold_margin 15
set eco_hold_margin   8
set setup_bar         -20
set hold_bar          0
