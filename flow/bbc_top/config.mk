# ==============================================================================
# config.mk : synthesis settings of the top level
# ==============================================================================

export DESIGN_NAME        = bbc_top
export DESIGN_NICKNAME    = bbc_top
export PLATFORM           = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The channel's sources give only the ports of the hardened partition, which
# stays a black box here.
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT)/rtl/channel/*.sv)) \
                            $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES   = bbc_channel
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/bbc_top/canonicalize.tcl
export SDC_FILE           = $(PROJECT)/constraints/bbc_top.flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Histogram SRAM
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
