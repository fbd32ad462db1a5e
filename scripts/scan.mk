# ============================================================================
# scan.mk    Scan chain check and shift simulation
# ============================================================================

# Included after flow/flow.mk. SCAN_STAGE names the database that is
# checked: 3_place after placement, 6_final for the routed design.
SCAN_STAGE   ?= 3_place
SCAN_BUILD    = $(FLOW_BUILD)/scan/$(SCAN_STAGE)
SCAN_DEF      = $(FLOW_RESULTS)/$(SCAN_STAGE).def
SCAN_NETLIST  = $(SCAN_BUILD)/$(SCAN_STAGE).v

.PHONY: check-scan scan-netlist scan-shift

check-scan: $(FLOW_RESULTS)/$(SCAN_STAGE).odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_scan.py --def $(SCAN_DEF)

# The netlist is written from the database itself, so that it holds the
# stitched chains, the lockup latches and every buffer of the layout.
$(SCAN_NETLIST): $(FLOW_RESULTS)/$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_BUILD)
	$(call write_netlist,$<,$@)

scan-netlist: $(SCAN_NETLIST)

scan-shift: $(SCAN_NETLIST)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --def $(SCAN_DEF) \
		--build $(SCAN_BUILD)/sim --threads $(FLOW_THREADS)
