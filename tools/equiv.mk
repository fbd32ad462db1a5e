# ============================================================================
# equiv.mk    Equivalence of the flow's last netlist with the RTL
# ============================================================================

# The newest netlist of the placed, routed and final stages is proved
# against the RTL, in functional mode, by way of the synthesis netlist.
# Another layout and its RTL (the ECO's) are given by setting all five, and
# EQUIV_GOLDEN proves the netlist against another netlist in place of the
# RTL.
EQUIV_NETLISTS ?= $(addprefix $(FLOW_RESULTS)/,3_place.v 5_route.v 6_final.v)
EQUIV_SYNTH    ?= $(FLOW_RESULTS)/1_synth.v
EQUIV_STAGES   ?= $(FLOW_RESULTS)/1_synth_stages
EQUIV_SOURCES  ?= $(addprefix $(FLOW_ROOT)/,$(FLOW_RTL_SOURCES))
EQUIV_FOLDER   ?= $(FLOW_ROOT)/build/equiv
EQUIV_GOLDEN   ?=

.PHONY: equiv

equiv:
	@mkdir -p $(EQUIV_FOLDER)
	@EQUIV_NETLISTS="$(EQUIV_NETLISTS)" \
	EQUIV_SYNTH="$(EQUIV_SYNTH)" \
	EQUIV_STAGES="$(EQUIV_STAGES)" \
	EQUIV_GOLDEN="$(EQUIV_GOLDEN)" \
	EQUIV_SOURCES="$(EQUIV_SOURCES)" \
	EQUIV_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	EQUIV_TOP="$$($(ORFS) print-DESIGN_NAME | sed 's/^DESIGN_NAME: //')" \
	EQUIV_PARAMETERS="$$($(ORFS) print-VERILOG_TOP_PARAMS | sed 's/^VERILOG_TOP_PARAMS: //')" \
	EQUIV_THREADS=$(FLOW_THREADS) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(FLOW_PYTHON) \
	bash $(TOOLS_DIR)/equiv.sh $(EQUIV_FOLDER)
