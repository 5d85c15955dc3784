# ==============================================================================
# bbc_top.views.sdc : clocks for the top's timing views
# ==============================================================================

# The views carry the arcs of both modes, with no port driver, derate or
# uncertainty: the chip applies its own, and a driver here would be counted
# into every arc.
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name cfg_clk  -period 2000  -waveform {0 1000} [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
foreach channel {0 1 2 3} {
  create_clock -name adc_clk$channel -period 1000 [get_ports adc_clk$channel]
}

set_clock_groups -physically_exclusive -group scan_clk \
  -group {core_clk cfg_clk adc_clk0 adc_clk1 adc_clk2 adc_clk3}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
