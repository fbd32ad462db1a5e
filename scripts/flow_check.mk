# ============================================================================
# flow_check.mk    The flow's own reports against the CI conditions
# ============================================================================

# Included after flow/flow.mk. Negative slack and router violations pass
# only where signoff/pending lists flow-setup, flow-hold or flow-drc.
# FLOW_CHECK_BUILD is the folder whose logs and reports are read, and
# FLOW_CHECK_LAYOUT the file that must be built first; both are set for a
# layout made outside the flow's stages, so that its check does not start
# them. FLOW_CHECK_FLAGS is --eco for an ECO layout, which has one log and
# report of its own in place of the stages'.
FLOW_CHECK_BUILD  ?= $(FLOW_BUILD)
FLOW_CHECK_LAYOUT ?= $(FLOW_RESULTS)/6_final.gds
FLOW_CHECK_FLAGS  ?=

.PHONY: flow-check

flow-check: $(FLOW_CHECK_LAYOUT)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_flow.py --flow $(FLOW_CHECK_BUILD) --pending $(FLOW_ROOT)/signoff/pending $(FLOW_CHECK_FLAGS)
