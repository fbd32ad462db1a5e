# ============================================================================
# Makefile    Build, test and sign-off of urtite_mnt
# ============================================================================

SHELL := /bin/bash
ROOT  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include flow/flow.mk
include flow/views.mk
include flow/paths.mk
include scripts/reset.mk
include tools/sim.mk
include tests/engines/engines.mk
include scripts/power.mk
include scripts/flow_check.mk
include scripts/prove_gating.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/urtite_mnt.toml
JOBS    ?= 4

.PHONY: help model script-tests lint function early floorplan-check frame-check ci signoff views clean

help:
	@echo "make model             reference model tests"
	@echo "make lint              RTL lint"
	@echo "make function          sign-off of lock, design, bench, coverage and mutants"
	@echo "make place             flow through global placement"
	@echo "make early             early sign-off on the placed design"
	@echo "make flow-check        the flow's own reports against the CI conditions"
	@echo "make frame-check       the routed layout against the frame kept from release 1.1"
	@echo "make power-breakdown   power of a routed layout by unit and kind, two windows"
	@echo "make ci                everything that CI runs"
	@echo "make signoff           the layout to GDS, then the full sign-off and the own checks"

# ============================================================================
# Function
# ============================================================================

model:
	$(PYTHON) -m pytest -q model

script-tests:
	$(PYTHON) -m pytest -q tests/pin_openings tests/compare_views tests/ci_report

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
		--top-module urtite_mnt models/icg_cell.sv -f models/files.f -f rtl/files.f

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ============================================================================
# Layout checks
# ============================================================================

early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

floorplan-check: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk

# Outline, pins, macros, bumps and the M8 and M9 grid of release 1.1, which
# the top level's abstract relies on
FRAME     = tests/cases/release_1.1_frame.txt
FRAME_DEF ?= $(FLOW_RESULTS)/6_final.def

frame-check: $(FRAME_DEF)
	$(PYTHON) scripts/check_frame.py check --frame $(FRAME) --def $(FRAME_DEF) --config flow/config.mk

# ============================================================================
# CI and sign-off
# ============================================================================

ci:
	$(PYTHON) scripts/ci.py

# Every check runs, so that one failure does not hide the next; the target
# fails if any of them failed.
OWN_CHECKS        = reset-check floorplan-check frame-check vt-share
OWN_ROUTED_CHECKS = check-scan scan-view scan-shift scan-capture bist-netlist

# SIGNOFF_FLAGS adds --record or --release.
SIGNOFF_FLAGS ?=

signoff: final
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	for target in $(OWN_ROUTED_CHECKS); do $(MAKE) --no-print-directory $$target SCAN_STAGE=6_final || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
