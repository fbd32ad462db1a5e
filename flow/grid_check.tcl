# ============================================================================
# grid_check.tcl    Supply connectivity of the placed design
# ============================================================================

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}
