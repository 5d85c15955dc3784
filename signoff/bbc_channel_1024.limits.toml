# bbc_channel at the 1024 MS/s grade: core and ADC clocks at 1.024 GHz

kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.9765625           # ADC-to-core crossing and asynchronous resets, one period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# throughput at the grade: complex samples per microsecond per sideband
[[goal]]
figure = "bench_sideband_msps"
min = 256.0

# outline of release 1.0: 60.912 x 121.824 um
[[goal]]
figure = "die_area_um2"
min = 7420.0
max = 7421.0
