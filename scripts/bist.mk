# ============================================================================
# bist.mk    Memory BIST simulation of the routed netlist
# ============================================================================

# Included after scripts/scan.mk. The netlist is the one that the scan shift
# simulation reads for the same stage, and one rule writes it when both name
# that stage. BIST_STUCK holds one bit of a macro model's storage at a value
# ("MACRO WORD BIT VALUE", the macro by fail-map index or instance name), and
# the run then expects that macro's fail bit alone. BIST_STUCK=all makes one
# such run for each macro.
BIST_STAGE   ?= 6_final
BIST_STUCK   ?=
BIST_RESULTS ?= $(FLOW_RESULTS)
BIST_BUILD   ?= $(FLOW_BUILD)/bist/$(BIST_STAGE)
BIST_NETLIST ?= $(FLOW_BUILD)/scan/$(BIST_STAGE)/$(BIST_STAGE).v

# The simulation script reads the bench beside it, so BIST_TREE names the
# checkout whose script and bench run: the patched copy for the ECO layout.
# BIST_RELEASE tells the sequence check which release that bench was
# written for.
BIST_TREE    ?= $(FLOW_ROOT)
BIST_BENCH    = $(BIST_TREE)/tests/bist/bist_netlist_tb.sv
BIST_RELEASE ?= 1.0

.PHONY: bist-netlist check-bist-sequence

ifneq ($(BIST_NETLIST),$(SCAN_NETLIST))
$(BIST_NETLIST): $(BIST_RESULTS)/$(BIST_STAGE).odb
	@mkdir -p $(dir $@)
	$(call write_netlist,$<,$@)
endif

# The bench's steps against the sequence table of the interface specification
check-bist-sequence: $(BIST_BENCH)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_bist_sequence.py --bench $(BIST_BENCH) --release $(BIST_RELEASE)

bist-netlist: check-bist-sequence $(BIST_NETLIST)
	$(FLOW_PYTHON) $(BIST_TREE)/scripts/bist_netlist.py --netlist $(BIST_NETLIST) \
		--build $(BIST_BUILD) --threads $(FLOW_THREADS) $(if $(BIST_STUCK),--stuck-cell $(BIST_STUCK))
