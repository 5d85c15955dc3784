# ============================================================================
# late_clock_leaf.sdc : one late core_clk leaf for the flat skew check
# ============================================================================

# Read after the level's own constraints. The first core_clk leaf buffer of
# the tree is derated tenfold, early and late, so that its registers lag the
# rest by over 100 ps and the flat check must refuse the skew.
set late_leaf [lindex [get_cells -hierarchical *clkbuf_leaf_*core_clk] 0]
set_timing_derate -early 10.0 -cell_delay $late_leaf
set_timing_derate -late  10.0 -cell_delay $late_leaf
