# ==============================================================================
# bbc_top_1024.shift.sdc : top level, scan shift mode, grade 1024
# ==============================================================================
# Written by scripts/grade_sdc.py from bbc_top.shift.sdc; edit that file.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the six clock muxes pass scan_clk, and the scan enable is high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped in shift mode
set_case_analysis 0 [get_ports {core_clk cfg_clk adc_clk*}]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The tester drives and samples every port on scan_clk. Only the chains carry
# data in this mode; the other ports get the same window so that every path
# stays timed.
set inputs [get_ports {scan_in* pps_in adc_data* s_axi_awaddr* s_axi_awvalid
                       s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                       s_axi_araddr* s_axi_arvalid s_axi_rready}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 1000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The resets stay asynchronous in shift: bounded to one functional period, no
# hold check.
set resets [get_ports {core_rst_n cfg_rst_n adc_rst_n*}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay 976.5625 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
