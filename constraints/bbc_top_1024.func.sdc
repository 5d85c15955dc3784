# ==============================================================================
# bbc_top_1024.func.sdc : top level, functional mode, grade 1024
# ==============================================================================
# Written by scripts/grade_sdc.py from bbc_top.func.sdc; edit that file.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 976.5625 [get_ports core_clk]

# cfg_clk comes from the chip's divider on core_clk but has its own port and
# no path from core_clk, so it is a clock of its own with the same time
# origin, timed together with core_clk.
create_clock -name cfg_clk  -period 1953.125 -waveform {0 976.5625} [get_ports cfg_clk]

foreach channel {0 1 2 3} {
  create_clock -name adc_clk$channel -period 976.5625 [get_ports adc_clk$channel]
}

set_clock_uncertainty -setup 30 [get_clocks {core_clk adc_clk*}]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [all_clocks]

# The divider aligns cfg_clk's edges with core_clk's at the ports within
# 20 ps, which adds to the uncertainty between the two.
set_clock_uncertainty -from core_clk -to cfg_clk -setup 80
set_clock_uncertainty -from cfg_clk -to core_clk -setup 80
set_clock_uncertainty -from core_clk -to cfg_clk -hold  30
set_clock_uncertainty -from cfg_clk -to core_clk -hold  30

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the six clock muxes pass the functional clocks, and the
# scan enable is low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped in functional mode
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its delays are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# Every input, clocks included, is driven by a BUFx4 of the neighbouring
# blocks. An output drives one input pin and about 20 um of wire, 4 fF in all.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# ADC interfaces (south edge)
# ------------------------------------------------------------------------------

# Each bus is timed against its forwarded clock at the die pin.
foreach channel {0 1 2 3} {
  set_input_delay -clock adc_clk$channel -max 400 [get_ports adc_data${channel}*]
  set_input_delay -clock adc_clk$channel -min 50  [get_ports adc_data${channel}*]
}

# ------------------------------------------------------------------------------
# Output bus (south edge)
# ------------------------------------------------------------------------------

# Each mean arrival is measured once: every measure walks all registers.
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 450 [get_ports out_*]
set_output_delay {*}$core_outside -min 0   [get_ports out_*]

# ------------------------------------------------------------------------------
# 1PPS strobe (north edge)
# ------------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 550 [get_ports pps_in]
set_input_delay {*}$core_outside -min 0   [get_ports pps_in]

# ------------------------------------------------------------------------------
# AXI4-Lite (north edge)
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay  {*}$cfg_outside -max 1000 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0    $axi_inputs
set_output_delay {*}$cfg_outside -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0    $axi_outputs

# ------------------------------------------------------------------------------
# Scan chains (north edge)
# ------------------------------------------------------------------------------

# Chain 5K+4 runs on channel K's ADC tree, chain 23 on the cfg tree and the
# others on the core tree.
#
# The scan ports carry nothing in functional mode, but each still meets a
# register there: scan_in reaches a flop's SI pin, whose arcs hold no
# condition on SE, and scan_out is the QN of a chain's last flop, which
# toggles with its functional data. Sign-off fails a port left without a
# budget in any mode, so each scan port takes the budget of its chain's
# clock, as the core and ADC interfaces do, and the chip can leave the pins
# unconnected in functional mode. Release 1.0's worst setup path (scan_out[4]
# against adc_clk0, +35.4 ps at SS) is one of these and carries no data.
set core_chains {}
set adc_chains  {}
foreach channel {0 1 2 3} {
  foreach chain {0 1 2 3} {
    lappend core_chains [expr {5 * $channel + $chain}]
  }
  lappend adc_chains [expr {5 * $channel + 4}]
}
lappend core_chains 20 21 22

foreach bit $core_chains {
  set outside $core_outside
  set_input_delay  {*}$outside -max 450 [get_ports scan_in\[$bit\]]
  set_input_delay  {*}$outside -min 0   [get_ports scan_in\[$bit\]]
  set_output_delay {*}$outside -max 450 [get_ports scan_out\[$bit\]]
  set_output_delay {*}$outside -min 0   [get_ports scan_out\[$bit\]]
}

foreach bit $adc_chains channel {0 1 2 3} {
  set outside [at_mean_arrival adc_clk$channel]
  set_input_delay  {*}$outside -max 450 [get_ports scan_in\[$bit\]]
  set_input_delay  {*}$outside -min 0   [get_ports scan_in\[$bit\]]
  set_output_delay {*}$outside -max 450 [get_ports scan_out\[$bit\]]
  set_output_delay {*}$outside -min 0   [get_ports scan_out\[$bit\]]
}

set outside $cfg_outside
set_input_delay  {*}$outside -max 1000 [get_ports {scan_in[23]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[23]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[23]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[23]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asynchronous and enters a two-flop synchronizer on its own
# clock: core and cfg in the top, ADC channel K in partition K. Each path is
# bounded to one period of the fastest clock, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk  0 [get_ports cfg_rst_n]
foreach channel {0 1 2 3} {
  set_input_delay -clock adc_clk$channel 0 [get_ports adc_rst_n$channel]
}
set_max_delay 976.5625 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n adc_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n adc_rst_n*}]
