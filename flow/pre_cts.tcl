# ============================================================================
# pre_cts.tcl    Clock wire estimate for the tree builder
# ============================================================================

# The platform prices clock wires at the average of all layers (51 ohm/um).
# The trunks are routed on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5
