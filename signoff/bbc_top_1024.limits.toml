# bbc_top at the 1024 MS/s grade: core and ADC clocks at 1.024 GHz, cfg_clk at 512 MHz

kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0   # each histogram SRAM

[timing]
max_delay_ns = 0.9765625           # ADC-to-core crossings and asynchronous resets, one period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.953125
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ADC buses are timed against the forwarded clock at the pin
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.05, 0.40]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "pps_in"
modes = ["func"]
input_ns = [0.0, 0.55]

# throughput at the grade: complex samples per microsecond per sideband per channel
[[goal]]
figure = "bench_sideband_msps"
min = 256.0

# outline of release 1.0: 281.232 x 167.994 um
[[goal]]
figure = "die_area_um2"
min = 47245.0
max = 47246.0
