# ============================================================================
# tools.mk    House tools and the commands that run them
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := $(lastword $(MAKEFILE_LIST))
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(TOOLS_MK))))

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis runs inside the flow's make, as its Yosys step would, so that it
# sees the platform's variables.
SYNTH_MAKE_ARGS = YOSYS_EXE=$(shell command -v $(GATESYN)) RUN_YOSYS_ARGS=$(TOOLS_DIR)/synth.tcl run-yosys

# Every OpenROAD step of the flow runs in the router.
OPENROAD_EXE := $(shell command -v $(LAYPNR))

# laypnr's repair_timing pads hold endpoints that already meet the margin as
# well, unless told -hold_missed_only. The hold repairs after the tree, at
# the global route and after routing pass these options on.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Stock OpenROAD, sign-off's own timer and extractor: the hand-off parasitics
# and the port figures that the timing models are compared with
OPENROAD_STOCK_EXE := $(shell command -v openroad)

# Simulation and equivalence
SIM_CMD   = $(POPPY) sim

include $(TOOLS_DIR)/equiv.mk
endif
