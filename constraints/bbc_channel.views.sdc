# ==============================================================================
# bbc_channel.views.sdc : clocks for the partition's timing views
# ==============================================================================

# The views carry the arcs of both modes, with no port driver, derate or
# uncertainty: the top applies its own, and a driver here would be counted
# into every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name adc_clk  -period 1000 [get_ports adc_clk]

# The early views of the placed partition keep ideal clocks, since its
# unbuffered clock nets would give them nanoseconds of latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
