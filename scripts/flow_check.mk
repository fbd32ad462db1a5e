# ============================================================================
# flow_check.mk    The flow's own reports against the CI conditions
# ============================================================================

# Included after flow/flow.mk. Negative slack and router violations pass
# only where signoff/pending lists flow-setup, flow-hold or flow-drc.

.PHONY: flow-check

flow-check: $(FLOW_RESULTS)/6_final.gds
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_flow.py --flow $(FLOW_BUILD) --pending $(FLOW_ROOT)/signoff/pending
