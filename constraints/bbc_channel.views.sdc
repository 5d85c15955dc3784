# ==============================================================================
# bbc_channel.views.sdc : clocks for the partition's timing views
# ==============================================================================

# The views carry the arcs of both modes, with no port driver, derate or
# uncertainty: the top applies its own, and a driver here would be counted
# into every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name adc_clk  -period 1000 [get_ports adc_clk]

# A placed partition has no clock tree yet, and its unbuffered clock nets
# would give the views nanoseconds of latency, so clocks stay ideal until
# the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
