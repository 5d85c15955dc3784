# ==============================================================================
# backend.mk : clock tree, routing, ECO and finishing of one level
# ==============================================================================
#
#   make -C flow LEVEL=bbc_channel cts route eco finish
#
# Included at the end of the Makefile, whose variables it uses.

# The tree, repair and detailed routing give a different result for each
# thread count, so every stage from here on runs on eight.
BACKEND_THREADS  := 8
BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

# Each stage's wall time goes to the end of its log
STAGE_TIME := /usr/bin/time -f 'stage time %e s, peak memory %M kB'

STAGE_INPUTS := scripts/stage_report.tcl $(FLOW_SDC) $(VIEWS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts route eco finish views netlist

cts:    $(BUILD)/cts.odb
route:  $(BUILD)/route.odb $(BUILD)/route.spef
eco:    $(BUILD)/eco.odb $(BUILD)/eco.spef
finish: $(BUILD)/final.odb $(BUILD)/final.gds
views:  $(VIEW_FILES)
netlist: $(BUILD)/final.v

$(BUILD)/cts.odb: $(BUILD)/placed.odb scripts/cts.tcl $(LEVEL)/cts.tcl $(STAGE_INPUTS)
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/cts.tcl 2>&1 \
	  | tee $(LOGS)/cts.log

$(BUILD)/route.odb: $(BUILD)/cts.odb scripts/route.tcl $(LEVEL)/route.tcl $(STAGE_INPUTS)
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/route.tcl 2>&1 \
	  | tee $(LOGS)/route.log

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/route.spef scripts/eco.tcl $(LEVEL)/route.tcl \
                  $(STAGE_INPUTS)
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/eco.tcl 2>&1 \
	  | tee $(LOGS)/eco.log

$(BUILD)/final.odb $(BUILD)/final.gds &: $(BUILD)/eco.odb scripts/finish.tcl
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/finish.tcl 2>&1 \
	  | tee $(LOGS)/finish.log

$(BUILD)/final.v: $(BUILD)/final.odb scripts/netlist.tcl
	cd $(PROJECT) && $(STAGE_ENV) $(OPENROAD) $(CURDIR)/scripts/netlist.tcl 2>&1 | tee $(LOGS)/netlist.log

# The views of the routed partition, from its final parasitics
$(VIEW_FILES) &: $(BUILD)/final.odb $(BUILD)/final.spef $(VIEW_INPUTS)
	$(call write_views,final)

# ------------------------------------------------------------------------------
# Parasitics and slack of the routed stages
# ------------------------------------------------------------------------------

$(BUILD)/%.spef: $(BUILD)/%.odb scripts/extract.tcl $(STAGE_INPUTS)
	cd $(PROJECT) && $(STAGE_ENV) STAGE=$* $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/extract.tcl 2>&1 \
	  | tee $(LOGS)/extract_$*.log
