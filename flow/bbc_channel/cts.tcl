# ==============================================================================
# cts.tcl : channel partition clock tree and hold settings
# ==============================================================================

# Trees
set tree_root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers        {BUFx12_ASAP7_75t_L}
set cluster_size        24
set cluster_diameter    12

# The ADC tree is lengthened toward the core tree, which scan_clk shares in
# shift, and kept near 100 ps so that with the top's test mux it stays
# under 150 ps.
set root_delay_buffer   BUFx4_ASAP7_75t_L
set tree_floors         {adc_clk 100}

# Hold repair
set hold_margin         8
set hold_buffer_percent 12
