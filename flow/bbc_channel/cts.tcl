# ==============================================================================
# cts.tcl : channel partition clock tree and hold settings
# ==============================================================================

# Trees
set tree_root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers        {BUFx12_ASAP7_75t_L}
set cluster_size        24
set cluster_diameter    12

# The ADC tree is held within 45 ps of the core tree's arrival at the slow
# corner, which both trees share in shift, and under its own 150 ps.
set root_delay_buffer   BUFx4_ASAP7_75t_L
set tree_floors         {adc_clk 130}

# Hold repair
set hold_margin         8
set hold_buffer_percent 12
