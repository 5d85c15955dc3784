# ============================================================================
# bbc_top_eco1.toml : sign-off configuration of the top after ECO 1
# ============================================================================

# ECO 1 widens INTEGRATION to 16 bits on release 1.0's final database. The
# limits are the top's; the RTL and bench are the patched copies under
# build/bbc_top_eco1/src, and files.synth is the patched RTL synthesized with
# release 1.0's settings.
include  = "signoff/bbc_top.limits.toml"
design   = "designs/bbc_top_eco1.json"
patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

[vars]
partition_views = "build/bbc_channel/views"
eco_build       = "build/bbc_top_eco1"
eco_source      = "build/bbc_top_eco1/src"

[files]
synth = "$eco_build/synth.v"
odb   = "$eco_build/final.odb"
gds   = "$eco_build/final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps from release 1.0
# ----------------------------------------------------------------------------

# The start is release 1.0's final database as make rebuilds it. The ECO
# removes the dead cells of the replaced cones and adds flops to the clock
# tree's leaves. The names under except are the ECO's own record (edits.txt
# of its last round), copied here by scripts/eco_except.py.
[frozen]
start  = "build/bbc_top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes the integration count, its end test and the read-back of INTEGRATION; partitions, SRAMs, port-strip registers and the clock tree stay where release 1.0 put them"
except = [
  'u_axi_regs/_3592_',
  'u_axi_regs/_3593_',
  'u_axi_regs/_3595_',
  'u_axi_regs/_3596_',
  'u_axi_regs/_3597_',
  'u_axi_regs/_3598_',
  'u_axi_regs/_3599_',
  'u_axi_regs/_3601_',
  'u_axi_regs/_3602_',
  'u_axi_regs/_3604_',
  'u_axi_regs/_3605_',
  'u_axi_regs/_3606_',
  'u_axi_regs/_3608_',
  'u_axi_regs/_3609_',
  'u_axi_regs/_3635_',
  'u_axi_regs/_3637_',
  'u_axi_regs/_3639_',
  'u_axi_regs/_3641_',
  'u_axi_regs/_3643_',
  'u_axi_regs/_3644_',
  'u_axi_regs/_3645_',
  'u_axi_regs/_3649_',
  'u_axi_regs/_3664_',
  'u_axi_regs/_3665_',
  'u_axi_regs/_3666_',
  'u_axi_regs/_3667_',
  'u_axi_regs/_3668_',
  'u_axi_regs/_3670_',
  'u_axi_regs/_3671_',
  'u_axi_regs/_3672_',
  'u_axi_regs/_3674_',
  'u_axi_regs/_3675_',
  'u_axi_regs/_3676_',
  'u_axi_regs/_3677_',
  'u_axi_regs/_3678_',
  'u_axi_regs/_3679_',
  'u_axi_regs/_3680_',
  'u_axi_regs/_3681_',
  'u_axi_regs/_3682_',
  'u_axi_regs/_3683_',
  'u_axi_regs/_3684_',
  'u_axi_regs/_3685_',
  'u_axi_regs/_3686_',
  'u_axi_regs/_3687_',
  'u_axi_regs/_3688_',
  'u_axi_regs/_3689_',
  'u_axi_regs/_3690_',
  'u_axi_regs/_3691_',
  'u_axi_regs/_3692_',
  'u_axi_regs/_3693_',
  'u_axi_regs/_3694_',
  'u_axi_regs/_3695_',
  'u_axi_regs/_3696_',
  'u_axi_regs/_3697_',
  'u_axi_regs/_3698_',
  'u_axi_regs/_3699_',
  'u_axi_regs/_3700_',
  'u_axi_regs/_3701_',
  'u_axi_regs/_3702_',
  'u_axi_regs/_3703_',
  'u_axi_regs/_3704_',
  'u_axi_regs/_3706_',
  'u_axi_regs/_3707_',
  'u_axi_regs/_3709_',
  'u_axi_regs/_3710_',
  'u_axi_regs/_3712_',
  'u_axi_regs/_3713_',
  'u_axi_regs/_3715_',
  'u_axi_regs/_3716_',
  'u_axi_regs/_3717_',
  'u_axi_regs/_3719_',
  'u_axi_regs/_3721_',
  'u_axi_regs/_3722_',
  'u_axi_regs/_3723_',
  'u_axi_regs/_3724_',
  'u_axi_regs/_3725_',
  'u_axi_regs/_3727_',
  'u_axi_regs/_3728_',
  'u_axi_regs/_3729_',
  'u_axi_regs/_3730_',
  'u_axi_regs/_3731_',
  'u_axi_regs/_3732_',
  'u_axi_regs/_3733_',
  'u_axi_regs/_3734_',
  'u_axi_regs/_3735_',
  'u_axi_regs/_3736_',
  'u_axi_regs/_3737_',
  'u_axi_regs/_3738_',
  'u_axi_regs/_3739_',
  'u_axi_regs/_3740_',
  'u_axi_regs/_3742_',
  'u_axi_regs/_3743_',
  'u_axi_regs/_3745_',
  'u_axi_regs/_3746_',
  'u_axi_regs/_3748_',
  'u_axi_regs/_3749_',
  'u_axi_regs/_3751_',
  'u_axi_regs/_3752_',
  'u_axi_regs/_3753_',
  'u_axi_regs/_3755_',
  'u_axi_regs/_3757_',
  'u_axi_regs/_3758_',
  'u_axi_regs/_3759_',
  'u_axi_regs/_3760_',
  'u_axi_regs/_3761_',
  'u_axi_regs/_3763_',
  'u_axi_regs/_3764_',
  'u_axi_regs/_3765_',
  'u_axi_regs/_3766_',
  'u_axi_regs/_3768_',
  'u_axi_regs/_3770_',
  'u_axi_regs/_3771_',
  'u_axi_regs/_3772_',
  'u_axi_regs/_3775_',
  'u_axi_regs/_3777_',
  'u_axi_regs/_3778_',
  'u_axi_regs/_3779_',
  'u_axi_regs/_3781_',
  'u_axi_regs/_3782_',
  'u_axi_regs/_3783_',
  'u_axi_regs/_3786_',
  'u_axi_regs/_3787_',
  'u_axi_regs/_3791_',
  'u_axi_regs/_3793_',
  'u_axi_regs/_3794_',
  'u_axi_regs/_3795_',
  'u_axi_regs/_3796_',
  'u_axi_regs/_3797_',
  'u_axi_regs/_3799_',
  'u_axi_regs/_3800_',
  'u_axi_regs/_3801_',
  'u_axi_regs/_3802_',
  'u_axi_regs/_3804_',
  'u_axi_regs/_3805_',
  'u_axi_regs/_3807_',
  'u_axi_regs/_3808_',
  'u_axi_regs/_3809_',
  'u_axi_regs/_3810_',
  'u_axi_regs/_3811_',
  'u_axi_regs/_3812_',
  'u_axi_regs/_3815_',
  'u_axi_regs/_3816_',
  'u_axi_regs/_3817_',
  'u_axi_regs/_3818_',
  'u_axi_regs/_3819_',
  'u_axi_regs/_3820_',
  'u_axi_regs/_3823_',
  'u_axi_regs/_3825_',
  'u_axi_regs/_3827_',
  'u_axi_regs/_3829_',
  'u_axi_regs/_3830_',
  'u_axi_regs/_3831_',
  'u_axi_regs/_3836_',
  'u_axi_regs/_3838_',
  'u_axi_regs/_3842_',
  'u_axi_regs/_3843_',
  'u_axi_regs/_3844_',
  'u_axi_regs/_3845_',
  'u_axi_regs/_3848_',
  'u_axi_regs/_3849_',
  'u_axi_regs/_3850_',
  'u_axi_regs/_3865_',
  'u_axi_regs/_3866_',
  'u_axi_regs/_3867_',
  'u_axi_regs/_3869_',
  'u_axi_regs/_3870_',
  'u_axi_regs/_3871_',
  'u_axi_regs/_3872_',
  'u_axi_regs/_3873_',
  'u_axi_regs/_3874_',
  'u_axi_regs/_3875_',
  'u_axi_regs/_3876_',
  'u_axi_regs/_3877_',
  'u_axi_regs/_3878_',
  'u_axi_regs/_3879_',
  'u_axi_regs/_3880_',
  'u_axi_regs/_3881_',
  'u_axi_regs/_3882_',
  'u_axi_regs/_3883_',
  'u_axi_regs/_3884_',
  'u_axi_regs/_3885_',
  'u_axi_regs/_3886_',
  'u_axi_regs/_3887_',
  'u_axi_regs/_3888_',
  'u_axi_regs/_3896_',
  'u_axi_regs/_3907_',
  'u_axi_regs/_3909_',
  'u_axi_regs/_3910_',
  'u_axi_regs/_3911_',
  'u_axi_regs/_3913_',
  'u_axi_regs/_3914_',
  'u_axi_regs/_3915_',
  'u_axi_regs/_3916_',
  'u_axi_regs/_3917_',
  'u_axi_regs/_3918_',
  'u_axi_regs/_3919_',
  'u_axi_regs/_3920_',
  'u_axi_regs/_3921_',
  'u_axi_regs/_3922_',
  'u_axi_regs/_3923_',
  'u_axi_regs/_3924_',
  'u_axi_regs/_3925_',
  'u_axi_regs/_3926_',
  'u_axi_regs/_3928_',
  'u_axi_regs/_3929_',
  'u_axi_regs/_3930_',
  'u_axi_regs/_3932_',
  'u_axi_regs/_3934_',
  'u_axi_regs/_3935_',
  'u_axi_regs/_3936_',
  'u_axi_regs/_3937_',
  'u_axi_regs/_3938_',
  'u_axi_regs/place2353',
  'u_axi_regs/place2363',
  'u_axi_regs/place2364',
  'u_axi_regs/place2365',
  'u_axi_regs/place2366',
  'u_axi_regs/place2368',
  'u_pps_frame/_287_',
  'u_pps_frame/_288_',
  'u_pps_frame/_289_',
  'u_pps_frame/_297_',
  'u_pps_frame/_299_',
  'u_pps_frame/_300_',
  'u_pps_frame/_301_',
  'u_pps_frame/_302_',
  'u_pps_frame/_304_',
  'u_pps_frame/_305_',
  'u_pps_frame/_306_',
  'u_pps_frame/_307_',
  'u_pps_frame/_308_',
  'u_pps_frame/_309_',
  'u_pps_frame/_312_',
  'u_pps_frame/_313_',
  'u_pps_frame/_314_',
  'u_pps_frame/_315_',
  'u_pps_frame/_316_',
  'u_pps_frame/_317_',
  'u_pps_frame/_318_',
  'u_pps_frame/_319_',
  'u_pps_frame/_320_',
  'u_pps_frame/_321_',
  'u_pps_frame/_323_',
  'u_pps_frame/_326_',
  'u_pps_frame/_327_',
  'u_pps_frame/_328_',
  'u_pps_frame/_329_',
  'u_pps_frame/_331_',
  'u_pps_frame/_332_',
  'u_pps_frame/_333_',
  'u_pps_frame/_334_',
  'u_pps_frame/_335_',
  'u_pps_frame/_336_',
  'u_pps_frame/_337_',
  'u_pps_frame/_338_',
  'u_pps_frame/_339_',
  'u_pps_frame/_340_',
  'u_pps_frame/_341_',
  'u_pps_frame/_342_',
  'u_pps_frame/_343_',
  'u_pps_frame/_345_',
  'u_pps_frame/_346_',
  'u_pps_frame/_347_',
  'u_pps_frame/_348_',
  'u_pps_frame/_350_',
  'u_pps_frame/_351_',
  'u_pps_frame/_352_',
  'u_pps_frame/_353_',
  'u_pps_frame/_355_',
  'u_pps_frame/_356_',
  'u_pps_frame/_357_',
  'u_pps_frame/_358_',
  'u_pps_frame/_362_',
  'u_pps_frame/_363_',
  'u_pps_frame/_365_',
  'u_pps_frame/_366_',
  'u_pps_frame/_367_',
  'u_pps_frame/_368_',
  'u_pps_frame/_369_',
  'u_pps_frame/_370_',
  'u_pps_frame/_371_',
  'u_pps_frame/_380_',
  'u_pps_frame/_381_',
  'u_pps_frame/_382_',
  'u_pps_frame/_383_',
  'u_pps_frame/_384_',
  'u_pps_frame/_385_',
  'u_pps_frame/_391_',
  'u_pps_frame/_392_',
  'u_pps_frame/_393_',
  'u_pps_frame/_394_',
  'u_pps_frame/_395_',
  'u_axi_regs/integration_length[10]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[11]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[12]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[13]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[14]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[15]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[8]$_SDFFE_PN0P_',
  'u_axi_regs/integration_length[9]$_SDFFE_PN0P_',
  'u_pps_frame/pps_count[10]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[11]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[12]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[13]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[14]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[15]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[8]$_SDFFE_PP0P_',
  'u_pps_frame/pps_count[9]$_SDFFE_PP0P_',
]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Set before the first run from the edit list: 874 gates and 16 flops in the
# new cones, about 10% more for repair buffers; the replaced cones of release
# 1.0's synthesized netlist hold 411 gates of their own, about 20% more in the
# routed database; the nets rerouted are the new ones (about 900), the nets
# of the removed cells (about 500) and the nets of existing pins that the new
# cones read (about 150).
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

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
to     = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset port into its two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.stage1"]
reason = "asynchronous cfg reset port into its two-flop synchronizer on cfg_clk"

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
