# ============================================================================
# eco_layout.mk    Layout of a functional ECO on the release database
# ============================================================================

ifndef FLOW_MK_DIR
include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/flow.mk
endif

ECO_LAYOUT_DIR    ?= $(FLOW_ROOT)/build/eco/layout
ECO_LAYOUT_EDIT   ?= $(FLOW_ROOT)/build/eco/patch/edit.tcl
ECO_LAYOUT_START   = $(FLOW_RESULTS)/6_final.odb
ECO_LAYOUT_SDC     = $(FLOW_RESULTS)/6_final.sdc
ECO_LAYOUT_LOGS    = $(ECO_LAYOUT_DIR)/logs
ECO_LAYOUT_STAMPS  = $(ECO_LAYOUT_DIR)/stamps

# The flow's make runs the ECO script with the platform's variables, and
# its GDS step merges the ECO's DEF from the ECO's own folder.
ECO_LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
	WORK_HOME=$(ECO_LAYOUT_DIR) \
	RESULTS_DIR=$(ECO_LAYOUT_DIR) \
	LOG_DIR=$(ECO_LAYOUT_LOGS) \
	REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports \
	OBJECTS_DIR=$(ECO_LAYOUT_DIR)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(OPENROAD_EXE)

ECO_LAYOUT_INPUTS = $(ECO_LAYOUT_START) $(ECO_LAYOUT_SDC) $(ECO_LAYOUT_EDIT) \
	$(addprefix $(FLOW_MK_DIR)/,eco.tcl eco_compare.py eco_layout.mk config.mk)

# The stamp holds the hash of the inputs, and is rewritten only when it
# changes, so that the layout is redone only for new content.
$(ECO_LAYOUT_STAMPS)/layout: $(ECO_LAYOUT_START) $(ECO_LAYOUT_EDIT) flow-always
	@mkdir -p $(ECO_LAYOUT_STAMPS)
	@sha256sum $(ECO_LAYOUT_INPUTS) > $@.next
	@echo "$(FLOW_THREADS) $(OPENROAD_EXE)" >> $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

# ============================================================================
# Layout
# ============================================================================

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds

$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_LAYOUT_STAMPS)/layout
	@mkdir -p $(ECO_LAYOUT_LOGS)
	@echo "flow: eco layout"
	@ECO_DIR=$(ECO_LAYOUT_DIR) ECO_START_DB=$(ECO_LAYOUT_START) ECO_START_SDC=$(ECO_LAYOUT_SDC) \
		ECO_EDIT=$(ECO_LAYOUT_EDIT) $(ECO_LAYOUT_ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl \
		RUN_LOG_NAME_STEM=eco > $(ECO_LAYOUT_LOGS)/eco.make.log 2>&1 || \
		{ tail -n 40 $(ECO_LAYOUT_LOGS)/eco.log; echo "flow: eco layout failed, see $(ECO_LAYOUT_LOGS)/eco.log"; exit 1; }
	$(FLOW_PYTHON) $(FLOW_MK_DIR)/eco_compare.py --release $(FLOW_RESULTS)/6_final.def \
		--eco $(ECO_LAYOUT_DIR)/6_final.def --report $(ECO_LAYOUT_DIR)/eco_compare.rpt
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_scan.py --def $(ECO_LAYOUT_DIR)/6_final.def > $(ECO_LAYOUT_DIR)/eco_scan.rpt || \
		{ cat $(ECO_LAYOUT_DIR)/eco_scan.rpt; exit 1; }

$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final.sdc: $(ECO_LAYOUT_DIR)/6_final.odb ;

$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final.odb
	@echo "flow: eco gds"
	@$(ECO_LAYOUT_ORFS) do-gds > $(ECO_LAYOUT_LOGS)/eco_gds.log 2>&1 || \
		{ tail -n 40 $(ECO_LAYOUT_LOGS)/eco_gds.log; echo "flow: eco gds failed"; exit 1; }
