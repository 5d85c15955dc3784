# ==============================================================================
# config.mk : synthesis of the patched top for ECO 1
# ==============================================================================

# Release 1.0's settings, read from its own file, on the patched sources
# that make writes under ECO_SOURCE.
include $(PROJECT)/flow/bbc_top/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ECO_SOURCE)/rtl/channel/*.sv)) \
                       $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
