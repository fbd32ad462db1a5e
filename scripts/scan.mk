# ============================================================================
# scan.mk    Scan chain check, view, shift and capture simulations
# ============================================================================

# Included after flow/flow.mk. SCAN_STAGE names the database that is
# checked: 3_place after placement, 6_final for the routed design.
# SCAN_RESULTS holds that database, and SCAN_TREE is the checkout whose
# scripts and benches run. A layout made outside the flow's stages (the
# ECO's) is checked by setting both, with SCAN_BUILD beside that layout.
SCAN_STAGE   ?= 3_place
SCAN_RESULTS ?= $(FLOW_RESULTS)
SCAN_BUILD   ?= $(FLOW_BUILD)/scan/$(SCAN_STAGE)
SCAN_TREE    ?= $(FLOW_ROOT)
SCAN_DEF      = $(SCAN_RESULTS)/$(SCAN_STAGE).def
SCAN_NETLIST  = $(SCAN_BUILD)/$(SCAN_STAGE).v
SCAN_VIEW    ?= $(SCAN_BUILD)/urtite_mnt.scan

.PHONY: check-scan scan-netlist scan-view scan-shift scan-capture

check-scan: $(SCAN_RESULTS)/$(SCAN_STAGE).odb
	$(FLOW_PYTHON) $(SCAN_TREE)/scripts/check_scan.py --def $(SCAN_DEF)

# The netlist is written from the database itself, so that it holds the
# stitched chains, the lockup latches and every buffer of the layout.
$(SCAN_NETLIST): $(SCAN_RESULTS)/$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_BUILD)
	$(call write_netlist,$<,$@)

scan-netlist: $(SCAN_NETLIST)

# The view lists the chains for the tester and the pattern generator. The
# shift simulation takes its chains from the view, so that a view that does
# not match the netlist fails there.
$(SCAN_VIEW): $(SCAN_NETLIST) $(FLOW_SDC) $(SCAN_TREE)/scripts/scan_view.py $(SCAN_TREE)/scripts/check_scan.py
	$(FLOW_PYTHON) $(SCAN_TREE)/scripts/scan_view.py --def $(SCAN_DEF) --netlist $(SCAN_NETLIST) \
		--sdc $(FLOW_SDC) --output $@

scan-view: $(SCAN_VIEW)

scan-shift: $(SCAN_VIEW) $(SCAN_NETLIST)
	$(FLOW_PYTHON) $(SCAN_TREE)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --view $(SCAN_VIEW) \
		--build $(SCAN_BUILD)/sim --threads $(FLOW_THREADS)

# Capture pulses one clock at a time and checks every flop against its D
# pin, with the clock and gate of each flop traced in the netlist.
scan-capture: $(SCAN_VIEW) $(SCAN_NETLIST)
	$(FLOW_PYTHON) $(SCAN_TREE)/scripts/scan_capture.py --netlist $(SCAN_NETLIST) --view $(SCAN_VIEW) \
		--build $(SCAN_BUILD)/capture --threads $(FLOW_THREADS)
