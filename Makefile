# ============================================================================
# Makefile    Build, test and sign-off of urtite_mnt
# ============================================================================

SHELL := /bin/bash
ROOT  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include flow/flow.mk
include tools/sim.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/urtite_mnt.toml
JOBS    ?= 4

.PHONY: help model lint function early floorplan-check layout-check ci signoff views clean

help:
	@echo "make model       reference model tests"
	@echo "make lint        RTL lint"
	@echo "make function    sign-off of lock, design, bench and mutants"
	@echo "make place       flow through global placement"
	@echo "make early       early sign-off on the placed design"
	@echo "make ci          everything that CI runs"
	@echo "make signoff     every level to GDS, then the full sign-off"

# ============================================================================
# Function
# ============================================================================

model:
	$(PYTHON) -m pytest -q model

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
		--top-module urtite_mnt models/icg_cell.sv -f models/files.f -f rtl/files.f

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# ============================================================================
# Layout checks
# ============================================================================

early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# The routed layout against sign-off's own layout and timing checks; an item
# fails unless signoff/pending lists it.
layout-check: $(FLOW_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only placement,macros,grid,routing,antenna,structure,slack --out build/signoff/layout

floorplan-check: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk

# ============================================================================
# CI and sign-off
# ============================================================================

ci:
	$(PYTHON) scripts/ci.py

signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
