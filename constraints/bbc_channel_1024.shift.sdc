# ==============================================================================
# bbc_channel_1024.shift.sdc : channel partition, scan shift mode, grade 1024
# ==============================================================================
# Written by scripts/grade_sdc.py from bbc_channel.shift.sdc; edit that file.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The top's clock muxes put scan_clk on both clock ports in shift, so the
# ADC tree and the core tree are one clock here.
create_clock -name scan_clk -period 10000 [get_ports {core_clk adc_clk}]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: scan enable and test mode are held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port keeps the functional budget, now on scan_clk. Only the chains
# carry data in this mode; the other ports stay timed with them.
set inputs [get_ports {core_rst_n ctl_* scan_in* adc_data*}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 550 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 750 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# adc_rst_n stays asynchronous in shift: bounded to one functional period, no
# hold check.
set_input_delay -clock scan_clk 0 [get_ports adc_rst_n]
set_max_delay 976.5625 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]
