# ==============================================================================
# config.mk : synthesis settings of the channel partition
# ==============================================================================

export DESIGN_NAME        = bbc_channel
export DESIGN_NICKNAME    = bbc_channel
export PLATFORM           = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT)/rtl/channel/*.sv))
export SDC_FILE           = $(PROJECT)/constraints/bbc_channel.flow.sdc
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Adders are left to ABC, which maps them for delay, not to FAx1 and HAxp5.
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc

# Every module keeps its boundary, so registers keep the names the
# constraints and the scan script look for.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
