# ==============================================================================
# scan.tcl : channel partition scan chains by clock tree
# ==============================================================================

# clock tree root     scan_in and scan_out bits
set scan_chains {
  core_clk            {0 1 2 3}
  adc_clk             {4}
}
