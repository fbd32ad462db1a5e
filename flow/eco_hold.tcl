# ============================================================================
# eco_hold.tcl    Hold repair on the routed, extracted layout
# ============================================================================

# The earlier repairs time the long port nets on wire estimates, which can
# be several picoseconds off the extracted figure either way. Hold is
# therefore repaired once more here, on extracted parasitics and with the
# port budgets taken again from the routed clock tree.

set eco_start [clock milliseconds]
set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/eco_hold.spef

set hold_margin $::env(ROUTED_HOLD_MARGIN)

# extract: parasitics of the routed wires, read at every corner
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# report_ports: worst slacks, hold endpoints under the margin and the port
# hold paths at the fast corner
proc report_ports {title file margin} {
  set stream [open $file a]
  puts $stream "== $title"
  foreach corner {slow fast} {
    set under [llength [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $stream [format "%-5s setup %8.2f ps   hold %8.2f ps   %5d hold endpoints under %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $under $margin]
  }
  close $stream
  report_checks -path_delay min -corner fast -from [all_inputs] -group_path_count 10 \
    -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -corner fast -to [all_outputs] -group_path_count 10 \
    -endpoint_path_count 1 -format end >> $file
}

# layout_state: cells by master and place, nets by their pins
proc layout_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# ============================================================================
# Timing on the routed wires
# ============================================================================

set extract_start [clock milliseconds]
extract $spef

# The port budgets follow the registers' mean clock arrival, so the reference
# pins are picked again on this tree and its extracted wires. A load that the
# constraints set is timed only once the parasitics are read again.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
set extract_seconds [expr {([clock milliseconds] - $extract_start) / 1000.0}]

set report $::env(REPORTS_DIR)/5_eco_hold.rpt
file delete $report
report_ports "Routed, before the repair" $report $hold_margin
set setup_before [worst_slack -max -corner slow]

# ============================================================================
# Hold repair
# ============================================================================

set_dont_use $::env(DONT_USE_CELLS)
lassign [layout_state $block] cells_before nets_before

# The router also pads endpoints that meet the margin, by up to 15 ps more
# at the fast corner, unless its own options in HOLD_REPAIR_ARGS stop it.
# Unstopped, it put 564 buffers on shift and input paths where one endpoint
# was under the margin.
set repair_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]

global_route -start_incremental
set repair_start [clock milliseconds]
repair_timing -hold -hold_margin $hold_margin {*}$repair_args -setup_margin 0 -verbose
set repair_seconds [expr {([clock milliseconds] - $repair_start) / 1000.0}]

# ============================================================================
# Legalisation of the new and resized cells
# ============================================================================

# Every other cell is locked, so that the legaliser moves only what the
# repair added or changed.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Rerouting the touched nets
# ============================================================================

lassign [layout_state $block] cells_after nets_after

set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Cells whose names were not in the layout before the repair, by master
set masters {}
foreach name $added {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
set stream [open $report a]
puts $stream "== Cells added by the repair: [llength $added]"
dict for {master count} $masters {
  puts $stream [format "%-28s %5d" $master $count]
}
close $stream

utl::info FLW 951 [format "Hold repair added %d buffers and resized %d cells in %.1f s; %d nets lost their wires." \
  [llength $added] [llength $resized] $repair_seconds [dict size $touched]]

global_route -end_incremental

# The report keeps its name, so that the route stage's log, metrics and
# report all describe this last route.
set route_start [clock milliseconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
utl::info FLW 952 [format "The second detailed route took %.1f s and left %d violations." $route_seconds $violations]

# ============================================================================
# Result on a fresh extraction
# ============================================================================

set extract_start [clock milliseconds]
extract $spef
set extract_seconds [expr {$extract_seconds + ([clock milliseconds] - $extract_start) / 1000.0}]
report_ports "Routed again, after the repair" $report $hold_margin
file delete $spef

utl::info FLW 953 [format "Setup at the slow corner %.2f ps before the repair and %.2f ps after it." \
  $setup_before [worst_slack -max -corner slow]]
utl::info FLW 954 [format "Hold stage took %.1f s, of which %.1f s extraction, %.1f s repair and %.1f s routing." \
  [expr {([clock milliseconds] - $eco_start) / 1000.0}] $extract_seconds $repair_seconds $route_seconds]
