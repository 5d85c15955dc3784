# ==============================================================================
# scan.tcl : top scan chains by clock tree
# ==============================================================================

# The partitions' chains pass through the top in the RTL. The top's own flops
# hang on the core and cfg clock muxes.

# clock tree root     scan_in and scan_out bits
set scan_chains {
  u_core_clk_mux/u_mux {20 21 22}
  u_cfg_clk_mux/u_mux  {23}
}
