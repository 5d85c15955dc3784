# ============================================================================
# Makefile : model, bench, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 8
SIGNOFF ?= signoff
OUT     := build/signoff
LEVELS  := bbc_channel bbc_top

.PHONY: all cases bench mutants coverage function flow-channel flow-top handoff strip-nets \
        early check-floorplan check-floorplan-fault ci signoff clean

all: ci

build:
	mkdir -p build

# ----------------------------------------------------------------------------
# Model vectors
# ----------------------------------------------------------------------------

# The coefficient package and the bench vectors are committed; these targets
# rebuild them from the model.
rtl/channel/bbc_coeffs_pkg.sv: model/gen_coeffs.py model/filters.py
	python3 model/gen_coeffs.py

cases: rtl/channel/bbc_coeffs_pkg.sv
	python3 tests/gen_cases.py

# ----------------------------------------------------------------------------
# Function: bench, mutants and coverage at both levels
# ----------------------------------------------------------------------------

bench: | build
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out $(OUT)/$$level.bench; \
	done

mutants: | build
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only mutants --out $(OUT)/$$level.mutants; \
	done

coverage: | build
	$(SIGNOFF) run signoff/bbc_top.toml -j $(THREADS) --only coverage --out $(OUT)/bbc_top.coverage

function: | build
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,mutants --out $(OUT)/$$level.function; \
	done

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

flow-channel: | build
	$(MAKE) -C flow LEVEL=bbc_channel synth floorplan grid place early-views

flow-top: flow-channel
	$(MAKE) -C flow LEVEL=bbc_top synth floorplan grid place

# ----------------------------------------------------------------------------
# Early constraint checks and floorplan targets
# ----------------------------------------------------------------------------

early: | build
	$(SIGNOFF) run signoff/bbc_channel.toml -j $(THREADS) --early build/bbc_channel/placed.odb --out $(OUT)/bbc_channel.early
	$(SIGNOFF) run signoff/bbc_top.toml -j $(THREADS) -D partition_views=build/bbc_channel/views_placed --early build/bbc_top/synth.v --out $(OUT)/bbc_top.early

check-floorplan:
	LEVEL=bbc_channel FLOORPLAN=build/bbc_channel/floorplan.odb PLACED=build/bbc_channel/placed.odb \
	  SETTINGS=flow/bbc_channel/route.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check on a floorplan with one ADC pin moved to the north edge
# must fail, and on that pin.
check-floorplan-fault:
	openroad -no_init -no_splash -exit tests/cases/move_adc_pin.tcl
	LEVEL=bbc_channel FLOORPLAN=build/bbc_channel/fault_floorplan.odb PLACED=build/bbc_channel/placed.odb \
	  SETTINGS=flow/bbc_channel/route.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > build/bbc_channel/logs/check_floorplan_fault.log || true
	grep -q '^FAIL  signal pins on their sides: {adc_data\[0\] (north, wanted south)}' build/bbc_channel/logs/check_floorplan_fault.log
	grep -q 'check_floorplan bbc_channel: 8 passed, 1 failed' build/bbc_channel/logs/check_floorplan_fault.log
	@echo "check-floorplan-fault: the check refused the misplaced pin"

# ----------------------------------------------------------------------------
# Gate-level simulation: scan shift and four-state reset
# ----------------------------------------------------------------------------

# Either level, on its routed netlist unless NETLIST names another. The top
# reads the routed partition's netlist and both chain files.
LEVEL             ?= bbc_channel
NETLIST           ?= build/$(LEVEL)/final.v
CHAINS            ?= build/$(LEVEL)/scan_chains.txt
PARTITION_NETLIST ?= build/bbc_channel/final.v
PARTITION_CHAINS  ?= build/bbc_channel/scan_chains.txt
SIM_TIMEOUT       ?= 1200

GATE     := build/$(LEVEL)/gate
GATE_ENV  = LEVEL=$(LEVEL) CHAINS=$(CHAINS) PARTITION_NETLIST=$(PARTITION_NETLIST) \
            PARTITION_CHAINS=$(PARTITION_CHAINS) TIMEOUT=$(SIM_TIMEOUT)

# The faults go into the level's own chains and its own valid output
SWAPPED_CHAINS := $(if $(filter bbc_top,$(LEVEL)),20 21,0 1)
CHAIN_A        := $(word 1,$(SWAPPED_CHAINS))
CHAIN_B        := $(word 2,$(SWAPPED_CHAINS))
OPEN_PORT      := $(if $(filter bbc_top,$(LEVEL)),out_valid,smp_valid)

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

scan-shift:
	mkdir -p $(GATE)
	$(GATE_ENV) NETLIST=$(NETLIST) OUT=$(GATE)/scan_shift tclsh scripts/scan_shift.tcl \
	  | tee $(GATE)/scan_shift.log

four-state:
	mkdir -p $(GATE)
	$(GATE_ENV) NETLIST=$(NETLIST) OUT=$(GATE)/four_state tclsh scripts/four_state.tcl \
	  | tee $(GATE)/four_state.log

# With the scan inputs of two flops in two chains swapped, exactly those two
# chains must fail, the first carrying the second's pattern.
scan-shift-fault:
	mkdir -p $(GATE)/scan_shift_fault
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) CHAIN_A=$(CHAIN_A) CHAIN_B=$(CHAIN_B) \
	  OUT=$(GATE)/scan_shift_fault/netlist.v tclsh tests/cases/swap_scan_links.tcl
	$(GATE_ENV) NETLIST=$(GATE)/scan_shift_fault/netlist.v OUT=$(GATE)/scan_shift_fault \
	  tclsh scripts/scan_shift.tcl > $(GATE)/scan_shift_fault.log || true
	grep -Eq '^ +$(CHAIN_A) +[0-9]+ +[a-z]+ +FAIL .*the pattern of chain $(CHAIN_B) arrives' $(GATE)/scan_shift_fault.log
	grep -Eq '^ +$(CHAIN_B) +[0-9]+ +[a-z]+ +FAIL ' $(GATE)/scan_shift_fault.log
	grep -Eq '^scan shift: [0-9]+ chains, [0-9]+ pass, 2 fail' $(GATE)/scan_shift_fault.log
	grep -q '^SCAN SHIFT FAIL' $(GATE)/scan_shift_fault.log
	@echo "scan-shift-fault: the check refused chains $(CHAIN_A) and $(CHAIN_B)"

# With the D input of the register behind one valid output left open, that
# output alone must be unknown.
four-state-fault:
	mkdir -p $(GATE)/four_state_fault
	NETLIST=$(NETLIST) MODULE=$(LEVEL) PORT=$(OPEN_PORT) \
	  OUT=$(GATE)/four_state_fault/netlist.v tclsh tests/cases/open_control_register.tcl
	$(GATE_ENV) NETLIST=$(GATE)/four_state_fault/netlist.v OUT=$(GATE)/four_state_fault \
	  tclsh scripts/four_state.tcl > $(GATE)/four_state_fault.log || true
	grep -Eq '^$(OPEN_PORT) +1 +never .* FAIL$$' $(GATE)/four_state_fault.log
	grep -q 'control outputs, 1 unknown in the window' $(GATE)/four_state_fault.log
	grep -q '^FOUR STATE FAIL' $(GATE)/four_state_fault.log
	@echo "four-state-fault: the check refused $(OPEN_PORT)"

# ----------------------------------------------------------------------------
# Flat timing and the targets that the sign-off command leaves out
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-fault targets targets-fault

# The routed netlists and parasitics written by the flow (make -C flow
# LEVEL=... netlist, and final.spef). The sign-off's own may be given
# instead: build/signoff/NAME/layout/final.v and
# build/signoff/NAME/parasitics/{kit_corner}.spef, where the kit's corner
# code (SS, TT, FF) is filled in. MODES, CORNERS and OFFSET_PINS narrow or
# extend a run.
FLAT_TOP_NETLIST       ?= build/bbc_top/final.v
FLAT_TOP_SPEF          ?= build/bbc_top/final.spef
FLAT_PARTITION_NETLIST ?= build/bbc_channel/final.v
FLAT_PARTITION_SPEF    ?= build/bbc_channel/final.spef

flat-timing:
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  scripts/flat_timing.sh

# The flat check on the partition alone with one core_clk leaf made 200 ps
# late must refuse the skew, and with a netlist missing must refuse to run.
FLAT_FAULT := build/bbc_channel/targets/flat_fault

flat-timing-fault:
	mkdir -p $(FLAT_FAULT)
	if TOP=bbc_channel TOP_NETLIST=$(FLAT_PARTITION_NETLIST) TOP_SPEF=$(FLAT_PARTITION_SPEF) \
	    PARTITION_NETLIST= EXTRA_SDC=tests/cases/late_clock_leaf.sdc MODES=func CORNERS=slow \
	    OUT=$(FLAT_FAULT) scripts/flat_timing.sh > $(FLAT_FAULT)/verdict.log; then \
	  echo "flat-timing-fault: the check passed a late clock leaf"; exit 1; \
	fi
	grep -q '^FAIL  core_clk skew across the hierarchy slow [0-9.]* ps, limit 100 ps' $(FLAT_FAULT)/verdict.log
	if TOP=bbc_channel TOP_NETLIST=$(FLAT_FAULT)/missing.v PARTITION_NETLIST= \
	    OUT=$(FLAT_FAULT) scripts/flat_timing.sh > $(FLAT_FAULT)/missing.log; then \
	  echo "flat-timing-fault: the check ran without a netlist"; exit 1; \
	fi
	grep -q '^FAIL  flat timing of bbc_channel cannot run: no $(FLAT_FAULT)/missing.v' $(FLAT_FAULT)/missing.log
	@echo "flat-timing-fault: the check refused the late leaf and the missing netlist"

# One level, the partition unless LEVEL names the top
targets:
	status=0; \
	for level in $(or $(LEVEL),$(LEVELS)); do \
	  LEVEL=$$level scripts/level_targets.sh || status=1; \
	done; \
	exit $$status

# The partition with 35% SLVT cells must fail that target alone, and a
# missing database must stop the check.
TARGETS_FAULT := build/bbc_channel/targets/fault

targets-fault:
	openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl
	if LEVEL=bbc_channel ODB=$(TARGETS_FAULT)/final.odb OUT=$(TARGETS_FAULT) \
	    scripts/level_targets.sh > $(TARGETS_FAULT)/verdict.log; then \
	  echo "targets-fault: the check passed 35% SLVT"; exit 1; \
	fi
	grep -q '^FAIL  SLVT share 3[0-9.]*% of [0-9]* cells, limit 28%' $(TARGETS_FAULT)/verdict.log
	grep -q '^level_targets bbc_channel: 8 passed, 1 failed' $(TARGETS_FAULT)/verdict.log
	if LEVEL=bbc_channel ODB=$(TARGETS_FAULT)/missing.odb OUT=$(TARGETS_FAULT) \
	    scripts/level_targets.sh > $(TARGETS_FAULT)/missing.log; then \
	  echo "targets-fault: the check ran without a database"; exit 1; \
	fi
	grep -q '^FAIL  targets bbc_channel cannot run: no $(TARGETS_FAULT)/missing.odb' $(TARGETS_FAULT)/missing.log
	@echo "targets-fault: the check refused 35% SLVT and the missing database"

# ----------------------------------------------------------------------------
# Pin order and scheduled offsets for the hand-off
# ----------------------------------------------------------------------------

.PHONY: pin-order pin-order-check pin-order-fault offsets-table

# The tables name the run that built the final databases: RUN for the top,
# PARTITION_RUN for the partition where it differs. Each table goes to
# HANDOFF_ROOT/LEVEL/handoff/ and is copied into doc/. Make them after make
# handoff, which empties that folder.
RUN           ?=
PARTITION_RUN ?= $(RUN)
HANDOFF_ROOT  ?= build

define require_run
@if [ -z "$(RUN)" ]; then echo "$@: name the run that built the databases, e.g. make $@ RUN=..."; exit 1; fi
endef

pin-order:
	$(require_run)
	for level in $(LEVELS); do \
	  run=$$(if [ $$level = bbc_top ]; then echo "$(RUN)"; else echo "$(PARTITION_RUN)"; fi); \
	  mkdir -p $(HANDOFF_ROOT)/$$level/handoff; \
	  LEVEL=$$level ODB=build/$$level/final.odb RUN="$$run" OUT=$(HANDOFF_ROOT)/$$level/handoff/pin_order.rst \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl; \
	  cp $(HANDOFF_ROOT)/$$level/handoff/pin_order.rst doc/pin_order_$$level.rst; \
	done

pin-order-check:
	status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level ODB=build/$$level/final.odb CHECK=doc/pin_order_$$level.rst \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl || status=1; \
	done; \
	exit $$status

# A copy of the top with two south pins swapped must fail the check on
# exactly those two pins.
PIN_FAULT    ?= build/bbc_top/targets/pin_order_fault
SWAPPED_PINS := adc_clk1 adc_rst_n1

pin-order-fault:
	ODB=build/bbc_top/final.odb PINS="$(SWAPPED_PINS)" OUT=$(PIN_FAULT)/final.odb \
	  openroad -no_init -no_splash -exit tests/cases/swap_pins.tcl
	if LEVEL=bbc_top ODB=$(PIN_FAULT)/final.odb CHECK=doc/pin_order_bbc_top.rst \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl > $(PIN_FAULT)/check.log; then \
	  echo "pin-order-fault: the check passed two swapped pins"; exit 1; \
	fi
	for pin in $(SWAPPED_PINS); do \
	  grep -Eq "^FAIL  $$pin: position [0-9.]+ um, table [0-9.]+ um; order [0-9]+ on the south edge, table [0-9]+$$" \
	    $(PIN_FAULT)/check.log; \
	done
	grep -q '^PIN ORDER FAIL bbc_top: 2 differences$$' $(PIN_FAULT)/check.log
	@echo "pin-order-fault: the check refused $(word 1,$(SWAPPED_PINS)) and $(word 2,$(SWAPPED_PINS)) swapped"

# The SRAM clock offsets of the top, timed as built and with each pin moved
# to the mean register arrival, at SS and FF
offsets-table:
	$(require_run)
	OUT=$(HANDOFF_ROOT)/bbc_top/handoff RUN="$(RUN)" scripts/offsets_table.sh
	cp $(HANDOFF_ROOT)/bbc_top/handoff/offsets.rst doc/offsets_bbc_top.rst

# ----------------------------------------------------------------------------
# ECO 1: INTEGRATION widened to 16 bits, on release 1.0's final top
# ----------------------------------------------------------------------------

# The ECO's database and the project's own checks on it, each with its
# output under build/bbc_top_eco1/. Release 1.0's targets above stay as they
# are and read release 1.0's databases.
ECO1 := build/bbc_top_eco1

.PHONY: eco1 eco1-source eco1-cones eco1-except eco1-paths eco1-checks eco1-picture

eco1-source:
	$(MAKE) -C flow -f eco1.mk source

# The patched RTL synthesized and its changed cones, which need release
# 1.0's synthesis and the partition's timing view (make eco1 builds them)
eco1-cones:
	$(MAKE) -C flow -f eco1.mk cones

eco1:
	$(MAKE) -C flow -f eco1.mk final netlist

# The cells that the ECO removed and the flops that it added, from its
# record, into the [frozen] table's except list
eco1-except:
	python3 scripts/eco_except.py $(ECO1)/edits.txt signoff/bbc_top_eco1.toml

# Slack of the ECO's new paths and the design's worst paths before and after
eco1-paths:
	LEVEL=bbc_top PROJECT=$(CURDIR) DB=build/bbc_top/final.odb SPEF=build/bbc_top/final.spef \
	  CONES=$(ECO1)/cones.tcl openroad -no_init -no_splash -threads $(THREADS) -exit \
	  flow/bbc_top_eco1/paths.tcl | tee $(ECO1)/logs/paths_release.log; \
	LEVEL=bbc_top PROJECT=$(CURDIR) DB=$(ECO1)/final.odb SPEF=$(ECO1)/final.spef \
	  CONES=$(ECO1)/cones.tcl openroad -no_init -no_splash -threads $(THREADS) -exit \
	  flow/bbc_top_eco1/paths.tcl | tee $(ECO1)/logs/paths.log

# The layout picture of the record: the ECO's final database around its
# new cells (instances named eco1_*), highlighted
eco1-picture:
	QT_QPA_PLATFORM=offscreen DATABASE=$(ECO1)/final.odb PICTURE=runs/top_eco1.png \
	  HIGHLIGHT='eco1_*' WIDTH_PX=900 openroad -no_init -no_splash -exit scripts/picture.tcl

eco1-checks:
	status=0; \
	TOP_NETLIST=$(ECO1)/final.v TOP_SPEF=$(ECO1)/final.spef OUT=$(ECO1)/targets/flat \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  scripts/flat_timing.sh || status=1; \
	LEVEL=bbc_top ODB=$(ECO1)/final.odb SPEF=$(ECO1)/final.spef OUT=$(ECO1)/targets \
	  scripts/level_targets.sh || status=1; \
	$(MAKE) scan-shift LEVEL=bbc_top NETLIST=$(ECO1)/final.v CHAINS=$(ECO1)/scan_chains.txt \
	  GATE=$(ECO1)/gate || status=1; \
	$(MAKE) four-state LEVEL=bbc_top NETLIST=$(ECO1)/final.v GATE=$(ECO1)/gate || status=1; \
	LEVEL=bbc_top ODB=$(ECO1)/final.odb CHECK=doc/pin_order_bbc_top.rst \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO 2: reset assertion at the first edge and the AXI write commit, on
# release 1.1's final top
# ----------------------------------------------------------------------------

# The ECO's database and the project's own checks on it, each with its
# output under build/bbc_top_eco2/, at 1.0 GHz and at grade 1024. The
# targets of releases 1.0 and 1.1 above stay as they are.
ECO2 := build/bbc_top_eco2

.PHONY: eco2 eco2-source eco2-except eco2-checks eco2-grade-checks eco2-picture release-top-eco2-1024 \
  eco2-reset-lead eco2-reset-lead-fault

eco2-source:
	$(MAKE) -C flow -f eco2.mk source

# ECO 2's patched sources and their synthesis (the sign-off's files.synth),
# then the ECO's rounds on release 1.1's final top, to GDS and netlist
eco2:
	$(MAKE) -C flow -f eco2.mk synth final netlist

# The cells that the ECO removed and the flops that it replaced, from its
# record, into the [frozen] table's except list; a replaced flop is listed
# only where the ECO moved it from release 1.1's place
eco2-except:
	python3 scripts/eco_except.py $(ECO2)/edits.txt signoff/bbc_top_eco2.toml \
	  build/bbc_top_eco1/final.def $(ECO2)/final.def

# The layout picture of the record: the ECO's final database around its
# new cells (named eco2_*; the tie cells stand by the five new flops)
eco2-picture:
	QT_QPA_PLATFORM=offscreen DATABASE=$(ECO2)/final.odb PICTURE=runs/top_eco2.png \
	  HIGHLIGHT='eco2_*' WIDTH_PX=900 \
	  openroad -no_init -no_splash -exit scripts/picture.tcl

# The lead that a fall of core_rst_n or cfg_rst_n needs over a clock edge
# at the block's port to be taken by every register of its domain at that
# edge (specification, section 5.1), at SS and FF, under the 1.0 GHz
# constraints or those of RESET_LEAD_SDC; one log a corner under
# build/bbc_top_eco2/targets/. A reset with no path through its cleared
# flop fails.
RESET_LEAD_SDC ?= constraints/bbc_top.func.sdc
RESET_LEAD_ENV  = LEVEL=bbc_top PROJECT=$(CURDIR) SDC=$(RESET_LEAD_SDC)
RESET_LEAD_TAG  = $(basename $(notdir $(RESET_LEAD_SDC)))

eco2-reset-lead:
	mkdir -p $(ECO2)/targets; status=0; \
	for corner in slow fast; do \
	  log=$(ECO2)/targets/reset_lead_$(RESET_LEAD_TAG)_$$corner.log; \
	  $(RESET_LEAD_ENV) CORNER=$$corner ODB=$(ECO2)/final.odb SPEF=$(ECO2)/final.spef \
	    OUT=$(ECO2)/targets openroad -no_init -no_splash -exit scripts/reset_lead.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -E '^(reset_lead|FAIL)' $$log || { echo "FAIL  reset_lead: no result in $$log"; status=1; }; \
	done; \
	exit $$status

# The same check on release 1.1's database, whose synchronizers have no
# clear, must find no path from either pin and fail.
RESET_LEAD_FAULT := $(ECO2)/targets/fault

eco2-reset-lead-fault:
	mkdir -p $(RESET_LEAD_FAULT)
	if $(RESET_LEAD_ENV) CORNER=slow ODB=build/bbc_top_eco1/final.odb SPEF=build/bbc_top_eco1/final.spef \
	    OUT=$(RESET_LEAD_FAULT) openroad -no_init -no_splash -exit scripts/reset_lead.tcl \
	    > $(RESET_LEAD_FAULT)/reset_lead.log 2>&1; then \
	  echo "eco2-reset-lead-fault: the check passed release 1.1's database"; exit 1; \
	fi
	grep -q '^FAIL  reset_lead core_rst_n: no timed path' $(RESET_LEAD_FAULT)/reset_lead.log
	grep -q '^FAIL  reset_lead cfg_rst_n: no timed path' $(RESET_LEAD_FAULT)/reset_lead.log
	echo "eco2-reset-lead-fault: release 1.1's database fails, as it must"

eco2-checks:
	status=0; \
	TOP_NETLIST=$(ECO2)/final.v TOP_SPEF=$(ECO2)/final.spef OUT=$(ECO2)/targets/flat \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  scripts/flat_timing.sh || status=1; \
	LEVEL=bbc_top ODB=$(ECO2)/final.odb SPEF=$(ECO2)/final.spef OUT=$(ECO2)/targets \
	  scripts/level_targets.sh || status=1; \
	$(MAKE) scan-shift LEVEL=bbc_top NETLIST=$(ECO2)/final.v CHAINS=$(ECO2)/scan_chains.txt \
	  GATE=$(ECO2)/gate || status=1; \
	$(MAKE) four-state LEVEL=bbc_top NETLIST=$(ECO2)/final.v GATE=$(ECO2)/gate || status=1; \
	LEVEL=bbc_top ODB=$(ECO2)/final.odb CHECK=doc/pin_order_bbc_top.rst \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl || status=1; \
	$(MAKE) eco2-reset-lead || status=1; \
	$(MAKE) eco2-reset-lead-fault || status=1; \
	exit $$status

# The top of ECO 2 at grade 1024: its release run, and flat timing and the
# level targets at the grade's constraints
release-top-eco2-1024: | build
	$(SIGNOFF) run signoff/bbc_top_eco2_1024.toml -j $(THREADS) --release

eco2-grade-checks:
	status=0; \
	TOP_NETLIST=$(ECO2)/final.v TOP_SPEF=$(ECO2)/final.spef OUT=$(ECO2)/targets_1024/flat \
	  TOP_SDC='$(GRADE_SDC_TOP)' PARTITION_SDC='$(GRADE_SDC_PARTITION)' \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  scripts/flat_timing.sh || status=1; \
	LEVEL=bbc_top ODB=$(ECO2)/final.odb SPEF=$(ECO2)/final.spef SDC=constraints/bbc_top_1024.func.sdc \
	  OUT=$(ECO2)/targets_1024 scripts/level_targets.sh || status=1; \
	$(MAKE) eco2-reset-lead RESET_LEAD_SDC=constraints/bbc_top_1024.func.sdc || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Grade 1024: release 1.1's layout with core and ADC clocks at 1.024 GHz
# ----------------------------------------------------------------------------

# The grade's SDC and design files are written from the 1.0 GHz ones by
# scripts/grade_sdc.py and committed; the check rewrites them in memory and
# compares.
GRADE_FAULT := build/grade_fault

.PHONY: grade-files grade-files-check grade-files-fault grade-checks grade-paths grade-offsets \
        signoff-channel-1024 release-top-1024 clock-check-fault period-sweep

grade-files:
	python3 scripts/grade_sdc.py

# The benches' clock check (tb/bbc_tb_clocks.sv) on release 1.1's clock
# generation at the grade's period: it must refuse it
clock-check-fault: | build
	scripts/clock_check_fault.sh

# Every bench run at core periods of 0.95, 0.9765625, 1.0 and 1.05 ns;
# TB=DIR takes the three bench files from DIR (release 1.1's fail at the
# grade)
period-sweep: | build
	scripts/period_sweep.sh

grade-files-check:
	python3 scripts/grade_sdc.py --check

# A grade SDC with its core period left at 1.0 ns must fail the check, on
# that file alone.
grade-files-fault:
	rm -rf $(GRADE_FAULT)
	mkdir -p $(GRADE_FAULT)
	cp -r constraints designs $(GRADE_FAULT)/
	sed -i 's/-period 976.5625 \[get_ports core_clk\]/-period 1000 [get_ports core_clk]/' \
	  $(GRADE_FAULT)/constraints/bbc_top_1024.func.sdc
	if python3 scripts/grade_sdc.py --check --root $(GRADE_FAULT) > $(GRADE_FAULT)/check.log; then \
	  echo "grade-files-fault: the check passed a 1.0 ns core period"; exit 1; \
	fi
	grep -q '^FAIL  $(GRADE_FAULT)/constraints/bbc_top_1024.func.sdc: differs from its source' $(GRADE_FAULT)/check.log
	grep -q '^grade files: 1 differ$$' $(GRADE_FAULT)/check.log
	@echo "grade-files-fault: the check refused the 1.0 ns period in bbc_top_1024.func.sdc"

# The own checks at the grade, on the partition's and release 1.1's final
# databases: flat timing of the hierarchy, the level targets and the pin
# order. The layout is that of releases 1.0 and 1.1, so the gate-level runs
# of those releases stand for it.
GRADE_SDC_TOP       := constraints/bbc_top_1024.{mode}.sdc
GRADE_SDC_PARTITION := constraints/bbc_channel_1024.{mode}.sdc

grade-checks:
	status=0; \
	TOP_NETLIST=$(ECO1)/final.v TOP_SPEF=$(ECO1)/final.spef OUT=$(ECO1)/targets_1024/flat \
	  TOP_SDC='$(GRADE_SDC_TOP)' PARTITION_SDC='$(GRADE_SDC_PARTITION)' \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  scripts/flat_timing.sh || status=1; \
	LEVEL=bbc_channel SDC=constraints/bbc_channel_1024.func.sdc OUT=build/bbc_channel/targets_1024 \
	  scripts/level_targets.sh || status=1; \
	LEVEL=bbc_top ODB=$(ECO1)/final.odb SPEF=$(ECO1)/final.spef SDC=constraints/bbc_top_1024.func.sdc \
	  OUT=$(ECO1)/targets_1024 scripts/level_targets.sh || status=1; \
	LEVEL=bbc_channel ODB=build/bbc_channel/final.odb CHECK=doc/pin_order_bbc_channel.rst \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl || status=1; \
	LEVEL=bbc_top ODB=$(ECO1)/final.odb CHECK=doc/pin_order_bbc_top.rst \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl || status=1; \
	exit $$status

# The partition at the grade by a whole run and then a release run, each
# with its own folder
signoff-channel-1024: | build
	$(SIGNOFF) run signoff/bbc_channel_1024.toml -j 3
	$(SIGNOFF) run signoff/bbc_channel_1024.toml -j 3 --release --out $(OUT)/bbc_channel_1024.release

# The top at the grade by a release run in the configuration's own folder:
# a release run makes every check of a whole run under the release bars, and
# nothing reads the top's grade run but grade-paths (its parasitics), so it
# stands for the whole run too. make signoff runs it beside ECO 1's sign-off.
release-top-1024: | build
	$(SIGNOFF) run signoff/bbc_top_1024.toml -j $(THREADS) --release

# The worst setup and hold path of each kind (register to register, SRAM,
# partition pins, crossings, ports, scan ports) at both levels, both modes
# and every corner, on the parasitics of each level's sign-off run at the
# grade
GRADE_PATHS = \
	mkdir -p $(dir $(3)); \
	LEVEL=$(1) PROJECT=$(CURDIR) DB=$(2) SPEF='$(OUT)/$(1)_1024/parasitics/{kit_corner}.spef' \
	  SDC=constraints/$(1)_1024.$$mode.sdc CORNER="slow typical fast" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/grade_paths.tcl > $(3) 2>&1 \
	  || { tail -3 $(3); exit 1; }; \
	grep -E '^(kind|grade_paths|[a-zA-Z].* (slow|typical|fast) )' $(3); \
	grep -q '^grade_paths $(1): ' $(3) || { echo "grade-paths: $(3) ends before its table"; exit 1; }

# GRADE_LEVELS picks the levels, so that make signoff takes the partition's
# as soon as its grade run has ended.
GRADE_LEVELS ?= bbc_channel bbc_top

grade-paths:
	for mode in func shift; do \
	  $(if $(filter bbc_channel,$(GRADE_LEVELS)),$(call GRADE_PATHS,bbc_channel,build/bbc_channel/final.odb,build/bbc_channel/targets_1024/paths_$$mode.log);) \
	  $(if $(filter bbc_top,$(GRADE_LEVELS)),$(call GRADE_PATHS,bbc_top,$(ECO1)/final.odb,$(ECO1)/targets_1024/paths_$$mode.log);) \
	  true; \
	done

# The SRAM clock offsets of release 1.1's top at the grade, as built and
# with each pin moved to the mean register arrival
grade-offsets:
	$(require_run)
	mkdir -p $(ECO1)/targets_1024/offsets
	ODB=$(ECO1)/final.odb SPEF=$(ECO1)/final.spef SDC=constraints/bbc_top_1024.func.sdc \
	  OUT=$(ECO1)/targets_1024/offsets RUN="$(RUN)" scripts/offsets_table.sh
	cp $(ECO1)/targets_1024/offsets/offsets.rst doc/offsets_bbc_top_1024.rst

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: | build
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Both levels from a clean checkout to GDS, ECOs included, the sign-off
# command at each level and the project's own checks
signoff: | build
	scripts/signoff.sh

# GDS, LEF, Liberty, netlist, SPEF per corner, the SDC of both modes, the
# pin order and (top) the offsets table for each level under
# build/LEVEL/handoff/, with a manifest; after each level's sign-off run,
# whose parasitics it takes. RUN names the run for the tables.
handoff: | build
	$(MAKE) -C flow LEVEL=bbc_channel handoff
	$(MAKE) -C flow LEVEL=bbc_top handoff
	$(MAKE) -C flow -f eco1.mk handoff
	RUN="$(RUN)" scripts/handoff.sh

# Route, slew and slack of the top's nets from the north region to the port
# strip, at SS (slew, setup) and FF (hold), on the sign-off's parasitics
STRIP_OUT ?= build/bbc_top/targets

strip-nets:
	mkdir -p $(STRIP_OUT)
	for corner in slow fast; do \
	  LEVEL=bbc_top PROJECT=$(CURDIR) CORNER=$$corner ODB=build/bbc_top/final.odb \
	    SPEF='build/signoff/bbc_top/parasitics/{kit_corner}.spef' \
	    OUT=$(STRIP_OUT)/strip_nets_$$corner.tsv \
	    openroad -no_init -no_splash -exit scripts/strip_nets.tcl > $(STRIP_OUT)/strip_nets_$$corner.log 2>&1 \
	    || { tail -3 $(STRIP_OUT)/strip_nets_$$corner.log; exit 1; }; \
	  grep '^strip nets' $(STRIP_OUT)/strip_nets_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf build/bbc_channel build/bbc_top build/signoff
