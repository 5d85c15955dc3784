# ==============================================================================
# eco2.mk : ECO 2 of the top, on release 1.1's final database
# ==============================================================================
#
#   make -C flow -f eco2.mk synth final netlist
#
# The rounds, GDS, netlist and parasitics read release 1.1's files alone;
# the patched sources and their synthesis are what the ECO's sign-off reads
# (its RTL, bench and files.synth), so synth comes first.
#
# ECO 2 makes each reset pin clear its domain's reset at once and lets a
# write take effect only at its handshake edge. Release 1.1's database,
# netlist and parasitics come from eco1.mk, which this file reads and leaves
# unchanged; the patched sources are release 1.1's (ECO 1's patches) with
# ECO 2's patches applied after them.

LEVEL := bbc_top
include Makefile

ECO        := $(PROJECT)/build/bbc_top_eco2
ECO_LOGS   := $(ECO)/logs
ECO_SOURCE := $(ECO)/src
RELEASE    := $(PROJECT)/build/bbc_top_eco1

ECO_ENV      := LEVEL=bbc_top PROJECT=$(PROJECT) BUILD=$(ECO) RELEASE=$(RELEASE)

PATCHES := $(sort $(wildcard $(PROJECT)/eco/eco1/*.patch)) $(sort $(wildcard $(PROJECT)/eco/eco2/*.patch))
SOURCES := $(shell cd $(PROJECT) && find rtl tb -type f | sort)

.PHONY: source synth rounds final netlist handoff

source:  $(ECO_SOURCE)/patched
synth:   $(ECO)/synth.v
rounds:  $(ECO)/eco.odb
final:   $(ECO)/final.odb $(ECO)/final.gds $(ECO)/final.spef
netlist: $(ECO)/final.v

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The released RTL and bench are copied and patched in order, ECO 1's
# patches first; the copy is the only place where the patches are applied.
$(ECO_SOURCE)/patched: $(call sums,$(PATCHES) $(addprefix $(PROJECT)/,$(SOURCES)))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(ECO_LOGS)
	cp -r $(PROJECT)/rtl $(PROJECT)/tb $(ECO_SOURCE)/
	for patch in $(PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; \
	done
	cd $(ECO_SOURCE) && find rtl tb -type f | sort | xargs md5sum > $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The patched RTL synthesized with release 1.0's settings: the sign-off's
# files.synth, against which its equivalence check proves the edited
# database. The edits themselves are written by hand in eco.tcl.
# The patched files are made by the rule above; synthesis follows their
# content, so a change of the bench patch alone does not redo it.
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(filter rtl/%,$(SOURCES)) rtl/common/reset_sync_async.sv)

$(ECO_RTL): $(ECO_SOURCE)/patched ;

$(ECO)/synth.v: $(call sums,$(ECO_RTL) bbc_top/config.mk bbc_top_eco1/config.mk)
	rm -rf $(ECO)/orfs
	mkdir -p $(ECO_LOGS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/bbc_top_eco1/config.mk \
	  WORK_HOME=$(ECO)/orfs \
	  PROJECT=$(PROJECT) \
	  ECO_SOURCE=$(ECO_SOURCE) \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(ECO)/orfs/results/asap7/bbc_top/base/1_2_yosys.v
	cp $(ECO)/orfs/results/asap7/bbc_top/base/1_2_yosys.v $@
	tclsh scripts/synth_count.tcl $(ECO)/orfs/reports/asap7/bbc_top/base/synth_stat.txt \
	  | tee $(ECO_LOGS)/synth_count.log

# ------------------------------------------------------------------------------
# ECO rounds on the routed database
# ------------------------------------------------------------------------------

ECO_SCRIPTS := bbc_top_eco2/eco.tcl bbc_top_eco2/rounds.sh bbc_top_eco1/violations.py scripts/extract.tcl

$(ECO)/eco.odb: $(call sums,$(RELEASE)/final.odb $(RELEASE)/final.spef $(RELEASE)/scan_chains.txt \
                             $(ECO_SCRIPTS) $(STAGE_INPUTS))
	mkdir -p $(ECO_LOGS)
	cd $(PROJECT) && $(ECO_ENV) ECO=$(ECO) OPENROAD="$(BACKEND_OPENROAD)" $(STAGE_TIME) \
	  bash $(CURDIR)/bbc_top_eco2/rounds.sh 2>&1 | tee $(ECO_LOGS)/rounds.log

# ------------------------------------------------------------------------------
# Fill, GDS, netlist and parasitics, by release 1.0's own stage scripts
# ------------------------------------------------------------------------------

$(ECO)/final.odb $(ECO)/final.gds &: $(call sums,$(ECO)/eco.odb scripts/finish.tcl $(VIEWS) $(PARTITION_GDS))
	cd $(PROJECT) && $(ECO_ENV) $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/finish.tcl 2>&1 \
	  | tee $(ECO_LOGS)/finish.log

$(ECO)/final.v: $(call sums,$(ECO)/final.odb scripts/netlist.tcl)
	cd $(PROJECT) && $(ECO_ENV) $(OPENROAD) $(CURDIR)/scripts/netlist.tcl 2>&1 | tee $(ECO_LOGS)/netlist.log

$(ECO)/final.spef: $(call sums,$(ECO)/final.odb scripts/extract.tcl $(STAGE_INPUTS))
	cd $(PROJECT) && $(ECO_ENV) STAGE=final $(STAGE_TIME) $(BACKEND_OPENROAD) $(CURDIR)/scripts/extract.tcl 2>&1 \
	  | tee $(ECO_LOGS)/extract_final.log

# ------------------------------------------------------------------------------
# Hand-off views of release 1.3's top
# ------------------------------------------------------------------------------

# As release 1.1's: the abstract and one timing view a corner, each in a
# session of its own, then the layout, netlist, parasitics and the SDC of
# both modes. scripts/handoff.sh adds the sign-off's parasitics, the tables
# and the manifest.
ECO_VIEW_FILES := $(addprefix $(ECO)/views/,bbc_top.lef bbc_top_slow.lib bbc_top_typical.lib bbc_top_fast.lib)

$(ECO_VIEW_FILES) &: $(call sums,$(ECO)/final.odb $(ECO)/final.spef $(VIEW_INPUTS))
	mkdir -p $(ECO)/views
	cd $(PROJECT) && $(ECO_ENV) STAGE=final $(OPENROAD) $(CURDIR)/scripts/abstract.tcl 2>&1 \
	  | tee $(ECO_LOGS)/abstract_final.log
	for corner in slow typical fast; do \
	  cd $(PROJECT) && $(ECO_ENV) STAGE=final CORNER=$$corner $(OPENROAD) $(CURDIR)/scripts/views.tcl 2>&1 \
	    | tee $(ECO_LOGS)/views_final_$$corner.log; \
	done

handoff: $(ECO)/handoff/bbc_top.func.sdc

$(ECO)/handoff/bbc_top.func.sdc: $(call sums,$(ECO)/final.odb $(ECO)/final.gds $(ECO)/final.v \
                                  $(ECO)/final.spef $(ECO_VIEW_FILES) scripts/handoff_sdc.tcl \
                                  $(PROJECT)/constraints/bbc_top.func.sdc \
                                  $(PROJECT)/constraints/bbc_top.shift.sdc)
	rm -rf $(ECO)/handoff
	mkdir -p $(ECO)/handoff
	cp $(ECO)/final.gds $(ECO)/handoff/bbc_top.gds
	cp $(ECO)/final.v $(ECO)/handoff/bbc_top.v
	cp $(ECO)/final.spef $(ECO)/handoff/bbc_top.spef
	cp $(ECO_VIEW_FILES) $(ECO)/handoff/
	for mode in shift func; do \
	  cd $(PROJECT) && $(ECO_ENV) MODE=$$mode $(OPENROAD) $(CURDIR)/scripts/handoff_sdc.tcl 2>&1 \
	    | tee $(ECO_LOGS)/handoff_$$mode.log; \
	done
