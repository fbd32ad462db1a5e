# ============================================================================
# pre_grt.tcl    Hold repair of the global route stage
# ============================================================================

# The stage's repair pads only the ends under the hold margin, as the
# repairs after the tree and after routing do; the router's options for that
# come from HOLD_REPAIR_ARGS. The stage calls the stock helper itself, so the
# helper is wrapped.
if { [info commands stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
