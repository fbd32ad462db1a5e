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
# Gated against ungated leaves
# ============================================================================

# The leaves of a clock gate are found by walking its output through the
# tree's buffers to the first register or macro. Every other core_clk
# register is an ungated leaf.
set block [ord::get_db_block]
set gated {}
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set leaves {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$load getMaster] isSequential] || [[$load getMaster] isBlock] } {
        lappend leaves "[$load getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  dict set gates [$inst getName] $leaves
  foreach leaf $leaves {
    dict set gated [string map {\\ {}} $leaf] 1
  }
}

set ungated {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] && [get_name [lindex $clocks 0]] eq "core_clk" && ![dict exists $gated [string map {\\ {}} [get_full_name $pin]]] } {
    lappend ungated [get_property $pin arrival_max_rise]
  }
}

# arrival_spread: count, least, mean and largest of arrivals
proc arrival_spread { arrivals } {
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr { $sum / [llength $arrivals] }] \
    [tcl::mathfunc::max {*}$arrivals]
}

lassign [arrival_spread $ungated] ungated_count ungated_least ungated_mean ungated_most
set report [open $::env(REPORTS_DIR)/4_clock_leaves.rpt w]
puts $report [format "Ungated core_clk leaves %d: arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $ungated_count $ungated_least $ungated_most $ungated_mean [expr { $ungated_most - $ungated_least }]]
puts $report ""
puts $report [format "%-56s %6s %9s %9s %9s %12s" gate leaves least_ps mean_ps most_ps from_mean_ps]

set all {}
dict for {name leaves} $gates {
  set arrivals [lmap leaf $leaves { get_property [get_pins $leaf] arrival_max_rise }]
  if { [llength $arrivals] == 0 } {
    continue
  }
  lassign [arrival_spread $arrivals] count least mean most
  puts $report [format "%-56s %6d %9.1f %9.1f %9.1f %+12.1f" [string map {\\ {}} $name] $count $least $mean $most \
    [expr { $mean - $ungated_mean }]]
  lappend all {*}$arrivals
}
close $report

lassign [arrival_spread $all] gated_count gated_least gated_mean gated_most
utl::info FLW 955 [format "Ungated core_clk leaves %d at %.1f to %.1f ps (mean %.1f); %d leaves behind %d clock gates at %.1f to %.1f ps (mean %+.1f ps from the ungated)." \
  $ungated_count $ungated_least $ungated_most $ungated_mean $gated_count [dict size $gates] $gated_least $gated_most \
  [expr { $gated_mean - $ungated_mean }]]

# ============================================================================
# Repair at both corners
# ============================================================================

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose

report_metrics 4 "cts repaired"
