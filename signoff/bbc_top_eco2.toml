# ============================================================================
# bbc_top_eco2.toml : sign-off configuration of the top after ECO 2
# ============================================================================

# ECO 2 makes each reset pin clear its domain's reset at once (asynchronous
# assertion, synchronous release) and lets an AXI write take effect only at
# its handshake edge, on release 1.1's final database. The limits are the
# top's; the RTL and bench are the patched copies under build/bbc_top_eco2/src
# (ECO 1's patches, then ECO 2's), and files.synth is the patched RTL
# synthesized with release 1.0's settings.
include  = "signoff/bbc_top.limits.toml"
design   = "designs/bbc_top_eco2.json"
patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

[vars]
partition_views = "build/bbc_channel/views"
eco_build       = "build/bbc_top_eco2"
eco_source      = "build/bbc_top_eco2/src"

[files]
synth = "$eco_build/synth.v"
odb   = "$eco_build/final.odb"
gds   = "$eco_build/final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps from release 1.1
# ----------------------------------------------------------------------------

# The start is release 1.1's final database as make rebuilds it. The ECO
# puts five flops of another cell in their places, adds their tie cells, a
# NAND3, an inverter and four buffers that close chain 21, and removes what
# its edits leave without a load. The names under except are the ECO's own
# record (edits.txt of its last round): the removed cells, and those of the
# replaced flops that legalization moved, as release 1.1's DEF and the
# ECO's show them, copied here by scripts/eco_except.py (make eco2-except).
[frozen]
start  = "build/bbc_top_eco1/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 changes the two reset synchronizers, the core reset register and the AXI write commit; partitions, SRAMs, port-strip registers and the clock tree stay where release 1.1 put them"
except = [
  'hold4284',
  'hold5564',
  'u_cfg_reset_sync/stage2$_DFF_P_',
  'u_core_reset_sync/stage1$_DFF_P_',
  'u_core_reset_sync/stage2$_DFF_P_',
]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Set from the edits: 5 flops, 5 tie cells, a NAND3, an inverter and the
# chains' closing buffers, with room for a few repair buffers; the removed
# cells are the buffers that the edits leave without a load; the nets
# rerouted are the edited ones (about 30) and those whose wires the changed
# cells stand on. The replaced flops' cell, DFFASRHQNx1, is one site (54 nm)
# wider than SDFHx1, so a replaced flop with a neighbour abutting it moves
# in legalization: at most 3 moved cells, all of them replaced flops, which
# the [frozen] except list names. No other cell of release 1.1 may move.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 300

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["$eco_source/tb/models/fakeregfile_64x64.v"]

# The partition's own whole run at 1.0 GHz stands for it. Named here, since
# without a report the check takes the newest run of the same layout under
# build/signoff, which in make signoff is the partition's release run at
# grade 1024
[[macro]]
name   = "bbc_channel"
lef    = "$partition_views/bbc_channel.lef"
gds    = "build/bbc_channel/final.gds"
report = "build/signoff/bbc_channel/report.json"
lib  = { slow = "$partition_views/bbc_channel_slow.lib", typical = "$partition_views/bbc_channel_typical.lib", fast = "$partition_views/bbc_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# Directed run for the counters' high bits. Test scaffolding bound in by the
# bench preloads histogram words through the SRAM model and deposits the
# power sums, then the run counts across bit 38, saturation and the carry
# into the power high word. The mutant check simulates a flattened netlist,
# in which only the SRAM preload finds its target.
[[extra_bench]]
top      = "bbc_counter_tb"
files    = ["$eco_source/tb/bbc_tb_pkg.sv", "$eco_source/tb/bbc_tb_clocks.sv", "$eco_source/tb/axi_lite_master.sv",
            "$eco_source/tb/bbc_scaffold_pkg.sv", "$eco_source/tb/sram_preload.sv",
            "$eco_source/tb/power_deposit.sv", "$eco_source/tb/bbc_counter_tb.sv"]
plusargs = ["+cfg_phase=1"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "core_reset_n"]
reason = "asynchronous core reset port into its two-flop synchronizer on core_clk, whose first stage it also clears; it clears the second stage and the core reset register after it at once, and their release comes with D low"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
reason = "asynchronous cfg reset port into its two-flop synchronizer on cfg_clk, whose first stage it also clears; it clears the second stage at once, whose release comes with D low"

[[crossing]]
scheme = "other"
from   = ["adc_rst_n*"]
to     = ["u_channel*.adc_rst_n"]
reason = "each ADC reset port is wired straight to its partition's adc_rst_n pin; inside the partition it enters a two-flop synchronizer on adc_clk, which the partition's own reset entry covers"

[[crossing]]
scheme = "static"
from   = ["u_channel*.sts_fill[4]"]
to     = ["u_axi_regs.s_axi_rdata[4]"]
reason = "the partition holds sts_fill[4] at 0 (an 8-entry FIFO in a 5-bit fill field, allowed as a constant output in its own configuration), so its timing view has no arc for that pin"

# ----------------------------------------------------------------------------
# Ports that the interface specification leaves constant or unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0 (interface specification, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words and address bits [1:0] are ignored (interface specification, section 4.1)"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports in functional mode carry no data, but each meets a register
# (SI pins, a chain's last QN), so they take the budget of their chain's tree,
# as the functional SDC gives it, rather than stand unconstrained
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# shift mode: every port within 1 ns of scan_clk
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4
