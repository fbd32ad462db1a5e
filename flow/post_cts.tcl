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

# ============================================================================
# Macro clock pins against the registers
# ============================================================================

# Each macro clock hangs behind its wrapper's clock gate. Its arrival is
# compared with the mean arrival at the core_clk registers, since the read
# paths out of the macros and the write paths into them see the difference.
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin is_register_clock] && [get_name [lindex [get_property $pin clocks] 0]] eq "core_clk" } {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
}
set mean [expr { $sum / $count }]

set worst 0.0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory==1"] -filter "is_register_clock==1"] {
  set offset [expr { [get_property $pin arrival_max_rise] - $mean }]
  if { abs($offset) >= abs($worst) } {
    set worst $offset
    set worst_pin [get_full_name $pin]
  }
}
utl::info FLW 950 [format "Mean clock arrival at %d core_clk registers %.1f ps; the furthest macro clock pin, %s, is %+.1f ps from it." \
  $count $mean $worst_pin $worst]

# ============================================================================
# Repair at both corners
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose

report_metrics 4 "cts repaired"
