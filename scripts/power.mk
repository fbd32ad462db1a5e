# ============================================================================
# power.mk    Engine busy share and power by unit and kind
# ============================================================================

# The workload runs once more with a probe on the refresh and the engines.
# BUSY_START and BUSY_END name the bench FIGUREs that bound the window, the
# same two that the sign-off configuration gives its power check.
BUSY_BUILD ?= build/power/busy
BUSY_START ?= power_start_ns
BUSY_END   ?= power_end_ns

.PHONY: engine-busy

engine-busy:
	$(FLOW_PYTHON) scripts/engine_busy.py --build $(BUSY_BUILD) --start $(BUSY_START) --end $(BUSY_END) \
		--jobs $(FLOW_THREADS)

# ============================================================================
# Power by unit and kind
# ============================================================================

# The routed netlist runs the locked workload and the idle-refresh bench of
# tests/power at zero delay, and OpenROAD gives each window's power at the
# typical corner. The defaults name the flow's routed layout and sign-off's
# extraction of it; POWER_ODB replaces the DEF with a database that OpenROAD
# wrote. POWER_EXPECT_MW is sign-off's figure for the workload window, which
# the total must meet within 1%.
POWER_NETLIST   ?= $(FLOW_RESULTS)/6_final.v
POWER_DEF       ?= $(FLOW_RESULTS)/6_final.def
POWER_ODB       ?=
POWER_SPEF      ?= build/signoff/full/parasitics/TT.spef
POWER_OUT       ?= build/power/breakdown
POWER_EXPECT_MW ?=

.PHONY: power-breakdown

power-breakdown:
	$(FLOW_PYTHON) scripts/power_breakdown.py --netlist $(POWER_NETLIST) \
		$(if $(POWER_ODB),--odb $(POWER_ODB),--def $(POWER_DEF)) --spef $(POWER_SPEF) --out $(POWER_OUT) \
		--simulator "$(POWER_SIM_CMD)" --threads $(FLOW_THREADS) $(if $(POWER_EXPECT_MW),--expect-mw $(POWER_EXPECT_MW))
