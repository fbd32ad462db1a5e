# ============================================================================
# ir.mk    Drop analysis in the flow's own environment
# ============================================================================

# Read by the flow's make beside its own Makefile, so that the platform's
# library lists are at hand.
.PHONY: flow-ir
flow-ir:
	IR_LIB_FILES="$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" \
	IR_VOLTAGE=$(TC_VOLTAGE) \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/ir.tcl
