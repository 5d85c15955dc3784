# ============================================================================
# Makefile : model, bench, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 8
SIGNOFF ?= signoff
OUT     := build/signoff
LEVELS  := bbc_channel bbc_top

.PHONY: all cases bench mutants coverage function flow-channel flow-top \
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
# Continuous integration
# ----------------------------------------------------------------------------

ci: | build
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf build/bbc_channel build/bbc_top build/signoff
