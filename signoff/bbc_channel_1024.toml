# ============================================================================
# bbc_channel_1024.toml : channel partition at grade 1024
# ============================================================================

# The partition of release 1.0 and 1.1, timed with core and ADC clocks at
# 1.024 GHz. Everything but the limits, the design file and the constraints
# is that of signoff/bbc_channel.toml.
include = "signoff/bbc_channel_1024.limits.toml"
design  = "designs/bbc_channel_1024.json"
patience = 4

[files]
synth = "build/bbc_channel/synth.v"
odb   = "build/bbc_channel/final.odb"
gds   = "build/bbc_channel/final.gds"

# ----------------------------------------------------------------------------
# What the grade keeps
# ----------------------------------------------------------------------------

# The grade signs off the released layout as it stands. The check refuses the
# database that it signs off as its own start ('frozen.start is the final
# layout itself'), so the start is the DEF that the finish stage wrote from
# that database (flow/scripts/finish.tcl), and the check shows that nothing
# named under keep differs between the two.
[frozen]
start  = "build/bbc_channel/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "grade 1024 changes only the clock periods and the one-period max delays; the partition's layout is release 1.0's"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bbc_channel_1024.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbc_channel_1024.shift.sdc"]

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

# every other port is registered. The top's share of each path (550 ps of
# an input, 750 ps of an output) is its own delay on its own layout and does
# not scale with the period, so at the grade the partition keeps 426.6 ps of
# an input path and 226.6 ps of an output path. The scan ports carry no data
# in func mode but stay timed there, since each meets a register (an SI pin,
# a chain's last flop) that would otherwise have an unconstrained path.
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
