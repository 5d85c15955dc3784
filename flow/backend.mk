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

# The top's clock helpers, which its tree stage and ECO source
LEVEL_TOOLS := $(wildcard $(LEVEL)/clock_tools.tcl)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts route eco finish extract views netlist handoff

cts:    $(BUILD)/cts.odb
route:  $(BUILD)/route.odb $(BUILD)/route.spef
eco:    $(BUILD)/eco.odb $(BUILD)/eco.spef
finish: $(BUILD)/final.odb $(BUILD)/final.gds
extract: $(BUILD)/final.spef
views:  $(VIEW_FILES)
netlist: $(BUILD)/final.v
handoff: $(BUILD)/handoff/$(LEVEL).func.sdc

$(BUILD)/cts.odb: $(call sums,$(BUILD)/placed.odb scripts/cts.tcl $(LEVEL)/cts.tcl $(LEVEL_TOOLS) $(STAGE_INPUTS))
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/cts.tcl 2>&1 \
	  | tee $(LOGS)/cts.log

$(BUILD)/route.odb: $(call sums,$(BUILD)/cts.odb scripts/route.tcl $(LEVEL)/route.tcl $(LEVEL_TOOLS) $(STAGE_INPUTS))
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/route.tcl 2>&1 \
	  | tee $(LOGS)/route.log

# A level with its own rounds (the top's eco_rounds.sh) repeats the ECO,
# each round timed on its own extraction; otherwise the ECO runs once. The
# top's own ECO steps (eco_steps.tcl) are read by this stage alone.
ECO_ROUNDS := $(wildcard $(LEVEL)/eco_rounds.sh)
ECO_STEPS  := $(wildcard $(LEVEL)/eco_steps.tcl)

$(BUILD)/eco.odb: $(call sums,$(BUILD)/route.odb $(BUILD)/route.spef scripts/eco.tcl \
                                $(LEVEL)/route.tcl $(LEVEL_TOOLS) $(STAGE_INPUTS) $(ECO_STEPS) \
                                $(if $(ECO_ROUNDS),$(ECO_ROUNDS) scripts/extract.tcl))
ifeq ($(ECO_ROUNDS),)
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/eco.tcl 2>&1 \
	  | tee $(LOGS)/eco.log
else
	cd $(PROJECT) && $(STAGE_ENV) OPENROAD="$(BACKEND_OPENROAD)" $(STAGE_TIME) \
	  bash $(CURDIR)/$(ECO_ROUNDS) 2>&1 | tee $(LOGS)/eco.log
endif

$(BUILD)/final.odb $(BUILD)/final.gds &: $(call sums,$(BUILD)/eco.odb scripts/finish.tcl $(VIEWS) \
                                              $(PARTITION_GDS))
	cd $(PROJECT) && $(STAGE_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/finish.tcl 2>&1 \
	  | tee $(LOGS)/finish.log

$(BUILD)/final.v: $(call sums,$(BUILD)/final.odb scripts/netlist.tcl)
	cd $(PROJECT) && $(STAGE_ENV) $(OPENROAD) $(CURDIR)/scripts/netlist.tcl 2>&1 | tee $(LOGS)/netlist.log

# The views of the routed partition, from its final parasitics
$(VIEW_FILES) &: $(call sums,$(BUILD)/final.odb $(BUILD)/final.spef $(VIEW_INPUTS))
	$(call write_views,final)

# Hand-off set for the level above: layout, abstract, timing views, netlist,
# parasitics and the constraints of both modes
$(BUILD)/handoff/$(LEVEL).func.sdc: $(call sums,$(BUILD)/final.odb $(BUILD)/final.gds \
                                    $(BUILD)/final.v $(BUILD)/final.spef $(VIEW_FILES) \
                                    scripts/handoff_sdc.tcl \
                                    $(PROJECT)/constraints/$(LEVEL).func.sdc \
                                    $(PROJECT)/constraints/$(LEVEL).shift.sdc)
	rm -rf $(BUILD)/handoff
	mkdir -p $(BUILD)/handoff
	cp $(BUILD)/final.gds $(BUILD)/handoff/$(LEVEL).gds
	cp $(BUILD)/final.v $(BUILD)/handoff/$(LEVEL).v
	cp $(BUILD)/final.spef $(BUILD)/handoff/$(LEVEL).spef
	cp $(VIEW_FILES) $(BUILD)/handoff/
	for mode in shift func; do \
	  cd $(PROJECT) && $(STAGE_ENV) MODE=$$mode $(OPENROAD) $(CURDIR)/scripts/handoff_sdc.tcl 2>&1 \
	    | tee $(LOGS)/handoff_$$mode.log; \
	done

# ------------------------------------------------------------------------------
# Parasitics and slack of the routed stages
# ------------------------------------------------------------------------------

# A static pattern rule: as an implicit rule behind a checksum's implicit
# rule it would need that rule twice in one chain, which make refuses, so a
# clean build stopped at route.spef and a stale one was taken as it stood.
SPEF_FILES := $(addprefix $(BUILD)/,route.spef eco.spef final.spef)

$(SPEF_FILES): $(BUILD)/%.spef: $(SUMS)/build/$(LEVEL)/%.odb.md5 $(call sums,scripts/extract.tcl $(STAGE_INPUTS))
	cd $(PROJECT) && $(STAGE_ENV) STAGE=$* $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/extract.tcl 2>&1 \
	  | tee $(LOGS)/extract_$*.log
