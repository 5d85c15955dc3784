# ==============================================================================
# Makefile : synthesis, floorplan, grid and placement of one level
# ==============================================================================

LEVEL    ?= bbc_channel
# Placement and repair give a different result for each thread count, so the
# count is fixed here and not taken from the environment.
THREADS  := 6
PROJECT  := $(abspath $(CURDIR)/..)
BUILD    := $(PROJECT)/build/$(LEVEL)
LOGS     := $(BUILD)/logs

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

RTL := $(wildcard $(PROJECT)/rtl/common/*.sv $(PROJECT)/rtl/channel/*.sv)
ifeq ($(LEVEL),bbc_top)
RTL += $(wildcard $(PROJECT)/rtl/top/*.sv)
endif

FLOW_SDC  := $(PROJECT)/constraints/$(LEVEL).flow.sdc
VIEWS     := scripts/read_views.tcl
PARTITION := $(PROJECT)/build/bbc_channel/views

PARTITION_GDS :=
ifeq ($(LEVEL),bbc_top)
PARTITION_GDS := $(PROJECT)/build/bbc_channel/final.gds
VIEWS += $(PARTITION)/bbc_channel.lef \
         $(PARTITION)/bbc_channel_slow.lib \
         $(PARTITION)/bbc_channel_typical.lib \
         $(PARTITION)/bbc_channel_fast.lib
endif

# Views of a partition: from the routed database for the top's flow and
# sign-off, and from the placed one for the top's early checks
VIEW_NAMES       := $(LEVEL).lef $(LEVEL)_slow.lib $(LEVEL)_typical.lib $(LEVEL)_fast.lib
VIEW_FILES       := $(addprefix $(BUILD)/views/,$(VIEW_NAMES))
EARLY_VIEW_FILES := $(addprefix $(BUILD)/views_placed/,$(VIEW_NAMES))

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(CURDIR)/$(LEVEL)/config.mk \
          WORK_HOME=$(BUILD)/orfs \
          PROJECT=$(PROJECT) \
          NUM_CORES=$(THREADS) \
          DONT_USE_CELLS="$(DONT_USE)"

STAGE_ENV := LEVEL=$(LEVEL) PROJECT=$(PROJECT) BUILD=$(BUILD)
OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the checksums of its inputs, and a checksum file is
# rewritten only when its file's content changes, so an input rewritten with
# the same content redoes nothing. A new checksum file takes its file's date.
SUMS := $(PROJECT)/build/sums
sums  = $(patsubst $(PROJECT)/%,$(SUMS)/%.md5,$(abspath $(1)))

$(SUMS)/%.md5: $(PROJECT)/% FORCE
	@mkdir -p $(@D)
	@if [ ! -e $@ ]; then md5sum < $< > $@; touch -r $< $@; \
	 elif ! md5sum < $< | cmp -s - $@; then md5sum < $< > $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan grid place early-views clean FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
grid:      $(BUILD)/grid.odb
place:     $(BUILD)/placed.odb $(LOGS)/report_func.log $(LOGS)/report_shift.log
early-views: $(EARLY_VIEW_FILES)

$(BUILD)/synth.v: $(call sums,$(RTL) $(LEVEL)/config.mk)
	rm -rf $(BUILD)/orfs
	mkdir -p $(LOGS)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	tclsh scripts/synth_count.tcl $(BUILD)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt \
	  | tee $(LOGS)/synth_count.log

$(BUILD)/floorplan.odb: $(call sums,$(BUILD)/synth.v $(LEVEL)/floorplan.tcl scripts/scan_swap.tcl \
                                   $(VIEWS) $(FLOW_SDC))
	cd $(PROJECT) && $(STAGE_ENV) $(OPENROAD) $(CURDIR)/$(LEVEL)/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/grid.odb: $(call sums,$(BUILD)/floorplan.odb $(LEVEL)/grid.tcl)
	cd $(PROJECT) && $(STAGE_ENV) $(OPENROAD) $(CURDIR)/$(LEVEL)/grid.tcl 2>&1 | tee $(LOGS)/grid.log

$(BUILD)/placed.odb: $(call sums,$(BUILD)/grid.odb scripts/place.tcl scripts/scan_stitch.tcl \
                       scripts/vt_recover.tcl $(LEVEL)/scan.tcl $(VIEWS) $(FLOW_SDC))
	cd $(PROJECT) && $(STAGE_ENV) $(OPENROAD) $(CURDIR)/scripts/place.tcl 2>&1 | tee $(LOGS)/place.log

$(LOGS)/report_%.log: $(call sums,$(BUILD)/placed.odb scripts/report.tcl) \
                      $(SUMS)/constraints/$(LEVEL).%.sdc.md5
	cd $(PROJECT) && $(STAGE_ENV) MODE=$* $(OPENROAD) $(CURDIR)/scripts/report.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# One session writes the abstract and one each corner's timing view
define write_views
	mkdir -p $(dir $@)
	cd $(PROJECT) && $(STAGE_ENV) STAGE=$(1) $(OPENROAD) $(CURDIR)/scripts/abstract.tcl 2>&1 \
	  | tee $(LOGS)/abstract_$(1).log
	for corner in slow typical fast; do \
	  cd $(PROJECT) && $(STAGE_ENV) STAGE=$(1) CORNER=$$corner $(OPENROAD) $(CURDIR)/scripts/views.tcl 2>&1 \
	    | tee $(LOGS)/views_$(1)_$$corner.log; \
	done
endef

VIEW_INPUTS := scripts/abstract.tcl scripts/views.tcl $(PROJECT)/constraints/$(LEVEL).views.sdc

$(EARLY_VIEW_FILES) &: $(call sums,$(BUILD)/placed.odb $(VIEW_INPUTS))
	$(call write_views,placed)

# The top reads the routed partition's views, rebuilt whenever it changes.
ifeq ($(LEVEL),bbc_top)
$(filter $(PARTITION)/%,$(VIEWS)) $(PARTITION_GDS) &: FORCE
	$(MAKE) LEVEL=bbc_channel views finish
endif

FORCE:

clean:
	rm -rf $(BUILD)

include backend.mk
