# ============================================================================
# power.mk    Engine busy share over the power window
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
