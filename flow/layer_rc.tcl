# ============================================================================
# layer_rc.tcl    Power-layer resistance and untimed endpoints, final stage
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Endpoints without a timing check
# ============================================================================

# check_setup writes nothing but library notes when every endpoint is timed.
check_setup -verbose -unconstrained_endpoints > $::env(REPORTS_DIR)/6_unconstrained.rpt
