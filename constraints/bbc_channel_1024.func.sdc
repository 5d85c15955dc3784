# ==============================================================================
# bbc_channel_1024.func.sdc : channel partition, functional mode, grade 1024
# ==============================================================================
# Written by scripts/grade_sdc.py from bbc_channel.func.sdc; edit that file.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 976.5625 [get_ports core_clk]
create_clock -name adc_clk  -period 976.5625 [get_ports adc_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk adc_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan enable and test mode are held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# The top drives every input, clocks included, from a BUFx4. An output drives
# one top input pin and about 25 um of wire, 5 fF in all.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# core_clk interface (north edge)
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {core_rst_n ctl_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {smp_* sts_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 550 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 750 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# ------------------------------------------------------------------------------
# adc_clk interface (south edge, ADC chain on the north edge)
# ------------------------------------------------------------------------------

# The bus is timed against adc_clk at the partition pin. The die-pin window of
# 50 to 400 ps is widened by 40 ps each way, the bound on the top's difference
# between the clock's and the data's delay from die pin to partition pin.
set_input_delay -clock adc_clk -max 440 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 10  [get_ports adc_data*]

set outside [at_mean_arrival adc_clk]
set_input_delay  {*}$outside -max 550 [get_ports {scan_in[4]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[4]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[4]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[4]}]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# adc_rst_n is asynchronous and enters a two-flop synchronizer on adc_clk. Its
# path is bounded to one period, and it has no hold check.
set_input_delay -clock adc_clk 0 [get_ports adc_rst_n]
set_max_delay 976.5625 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# ------------------------------------------------------------------------------
# adc_clk to core_clk crossing
# ------------------------------------------------------------------------------

set write_side [get_cells {u_sample_fifo/write_* u_sample_fifo/memory*}]
set read_side  [get_cells {u_sample_fifo/*/stage1* u_sample_fifo/sample_i* u_sample_fifo/sample_q*}]

# The FIFO's write side (the Gray pointer, whose top bit synthesis shares with
# the binary pointer, the reset state and the stored words) is read on
# core_clk. The pointer and the reset state enter two-flop synchronizers, and
# a word is read only after the synchronized pointer has passed it. Each path
# is bounded to one period without clock latency.
set_max_delay 976.5625 -ignore_clock_latency -from $write_side -to $read_side
# The two clocks are asynchronous, so these paths have no hold check.
set_false_path -hold -from $write_side -to $read_side
