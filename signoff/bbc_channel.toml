# ============================================================================
# bbc_channel.toml : sign-off configuration of the channel partition
# ============================================================================

include = "signoff/bbc_channel.limits.toml"
design  = "designs/bbc_channel.json"
patience = 4

[files]
synth = "build/bbc_channel/synth.v"
odb   = "build/bbc_channel/final.odb"
gds   = "build/bbc_channel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bbc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbc_channel.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories of the level above, for the bench that tests the partition in place
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Port-level bench of the partition
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "bbc_channel_tb"
files    = ["tb/bbc_tb_pkg.sv", "tb/bbc_tb_clocks.sv", "tb/bbc_channel_tb.sv"]
plusargs = ["+case=work0 +adc_phase_ps=130",
            "+case=work2 +adc_phase_ps=620",
            "+case=work1 +adc_phase_ps=880"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# ADC bus against adc_clk at the partition pin: the die-pin window of 50 to
# 400 ps, less the top's bound of 40 ps on clock-minus-data delay each way
[[timing.port]]
name     = "adc_data*"
modes    = ["func"]
input_ns = [0.01, 0.44]
against  = "pin"

# every other port is registered: inputs arrive by 550 ps, outputs leave
# within 250 ps of the core period
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The Gray pointer's top bit equals the binary pointer's, and synthesis keeps
# one register for both.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.write_gray", "u_sample_fifo.write_pointer[3]", "u_sample_fifo.write_active"]
reason = "Gray-coded FIFO write pointer and the write side's active flag, each bit through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n"]
to     = ["u_adc_capture.u_reset_sync.stage1"]
reason = "asynchronous ADC reset port into its two-flop synchronizer on adc_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.memory"]
to     = ["u_sample_fifo.sample_i", "u_sample_fifo.sample_q"]
reason = "FIFO words, read only in RUN, which the synchronized write pointer enters"

# ----------------------------------------------------------------------------
# Outputs held constant
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sts_fill[4]"]
reason = "the fill status is five bits wide, room for a 16-entry FIFO; the 8-entry FIFO's fill never reaches 16, so its top bit stays low"
