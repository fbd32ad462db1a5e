# ============================================================================
# post_cts.tcl    Timing repair against the built clock tree
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which the
# constraints know only once the tree is built. The flow unsets SDC_FILE by
# this step, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
