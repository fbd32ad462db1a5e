# ============================================================================
# eco.tcl    Functional ECO on the routed release database
# ============================================================================

set eco_dir      $::env(ECO_DIR)
set reports      $::env(REPORTS_DIR)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set fill_masters $::env(FILL_CELLS)
file mkdir $eco_dir $reports
set_thread_count $::env(NUM_CORES)

set step_seconds {}
set step_start [clock milliseconds]

# end_step: time since the last step, kept for the report
proc end_step { name } {
  set seconds [expr { ([clock milliseconds] - $::step_start) / 1000.0 }]
  dict set ::step_seconds $name $seconds
  set ::step_start [clock milliseconds]
  utl::info FLW 801 [format "ECO step %s took %.1f s." $name $seconds]
}

# layout_state: master, place and orientation of every cell, pins of every net
proc layout_state { block } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  list $cells $nets
}

# changed_nets: nets that are new or whose pins differ from the release
proc changed_nets { block } {
  lassign [layout_state $block] cells nets
  set changed {}
  dict for { name pins } $nets {
    if { ![dict exists $::release_nets $name] || [dict get $::release_nets $name] ne $pins } {
      lappend changed $name
    }
  }
  return $changed
}

# new_cells: cells that the release does not hold
proc new_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { ![dict exists $::release_cells [$inst getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}

# ============================================================================
# Release database
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
lassign [layout_state $block] release_cells release_nets
end_step read

# ============================================================================
# Release timing
# ============================================================================

# extract: parasitics of the routed wires, read at every corner
proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set spef $::env(OBJECTS_DIR)/eco.spef
extract $spef
set release_setup [worst_slack -max -corner slow]
set release_hold  [worst_slack -min -corner fast]
set release_hold_slow [worst_slack -min -corner slow]
set release_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# load_slack: worst setup slack at the slow corner through the given loads
proc load_slack { pins } {
  set paths [find_timing_paths -path_delay max -corner slow -through [get_pins $pins]]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# Slack through the loads of every release net that the edit touches,
# before the edit, so that the repair can tell what the new loads cost
set stream [open $::env(ECO_EDIT) r]
set edit_text [read $stream]
close $stream
set release_load_slack {}
if { [regexp -line {^set ::eco_touched_nets \{(.*)\}$} $edit_text -> touched_names] } {
  foreach name $touched_names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      }
    }
    if { [llength $loads] } {
      dict set release_load_slack $name [load_slack $loads]
    }
  }
}
end_step release_timing

# ============================================================================
# Edit
# ============================================================================

# Routes are kept from here on, so that the router later takes up only what
# the edit and the repairs changed.
global_route -start_incremental

set ::eco_new_insts {}
set ::eco_touched_nets {}
set ::eco_new_registers {}
source $::env(ECO_EDIT)

if { [llength $::eco_new_registers] % 2 } {
  utl::error FLW 823 "The edit's list of new registers does not pair each with a clock port."
}
foreach name $::eco_new_insts {
  if { [$block findInst $name] eq "NULL" || [dict exists $release_cells $name] } {
    utl::error FLW 802 "The edit lists $name as a new cell, but it is not one."
  }
}
foreach name $::eco_touched_nets {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 803 "The edit lists $name as a touched net, but there is no such net."
  }
}
utl::info FLW 804 "The edit adds [llength [new_cells $block]] cells and changes [llength [changed_nets $block]] nets."
end_step edit

# ============================================================================
# Fill index
# ============================================================================

# New cells go into runs of fill cells next to each other in one row. Each
# row keeps its fill cells as {x width name}, sorted by x.
proc is_fill { inst } {
  expr { [[$inst getMaster] getName] in $::fill_masters }
}

proc index_fill { block } {
  set ::fill_rows {}
  foreach inst [$block getInsts] {
    if { [is_fill $inst] } {
      lassign [$inst getLocation] x y
      dict lappend ::fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    }
  }
  dict for { y items } $::fill_rows {
    dict set ::fill_rows $y [lsort -integer -index 0 $items]
  }
}

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
set placed_as {}

# place_in_fill: puts a cell into the nearest run of fill cells that is wide
# enough, taking out only the fill cells that it covers
proc place_in_fill { block inst target_x target_y } {
  set width [[$inst getMaster] getWidth]
  set best {}
  for { set reach 10 } { $reach <= 10000 && $best eq "" } { set reach [expr { $reach * 4 }] } {
    dict for { y items } $::fill_rows {
      set cost_y [expr { abs($y + $::row_height / 2 - $target_y) }]
      if { $cost_y > $reach * $::row_height } {
        continue
      }
      set count [llength $items]
      for { set first 0 } { $first < $count } { incr first } {
        lassign [lindex $items $first] start
        set end $start
        for { set last $first } { $last < $count } { incr last } {
          lassign [lindex $items $last] x item_width
          if { $x != $end } {
            break
          }
          set end [expr { $x + $item_width }]
          if { $end - $start >= $width } {
            break
          }
        }
        if { $end - $start < $width } {
          continue
        }
        set wanted [expr { $target_x - $width / 2 }]
        set x [expr { min(max($wanted, $start), $end - $width) }]
        set x [expr { $start + (($x - $start) / $::site_width) * $::site_width }]
        set cost [expr { abs($x + $width / 2 - $target_x) + $cost_y }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $x $y]
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 805 "No run of fill cells is wide enough for [$inst getName]."
  }

  lassign $best cost x y
  set kept {}
  foreach item [dict get $::fill_rows $y] {
    lassign $item item_x item_width name
    if { $item_x < $x + $width && $item_x + $item_width > $x } {
      set fill [$block findInst $name]
      lappend ::removed_fill [list $name [[$fill getMaster] getName] [$fill getLocation]]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $item
    }
  }
  dict set ::fill_rows $y $kept

  $inst setOrient [dict get $::row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::placed_as [$inst getName] [[$inst getMaster] getName]
}

# place_new: places every new cell that is not yet placed at its present size
proc place_new { block } {
  foreach inst [new_cells $block] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { $master in $::fill_masters } {
      continue
    }
    if { [dict exists $::placed_as $name] && [dict get $::placed_as $name] eq $master } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst isPlaced] } {
      place_in_fill $block $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } else {
      lappend ::unplaced $inst
    }
  }
}

# centroid: mean of the centres of the nets on a cell, each net taken at the
# mean of its placed pins
proc centroid { inst } {
  set sum_x 0.0
  set sum_y 0.0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set x 0.0
    set y 0.0
    set pins 0
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || ![$cell isPlaced] } {
        continue
      }
      set box [$cell getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
      incr pins
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
      incr pins
    }
    if { $pins } {
      set sum_x [expr { $sum_x + $x / $pins }]
      set sum_y [expr { $sum_y + $y / $pins }]
      incr nets
    }
  }
  if { $nets == 0 } {
    return {}
  }
  list [expr { round($sum_x / $nets) }] [expr { round($sum_y / $nets) }]
}

# place_target: a cell whose output goes to one release cell only, the last
# gate before a release endpoint, sits next to that cell, since the release
# path ends there. Any other cell goes to the centroid of its nets.
proc place_target { inst } {
  set output [$inst getFirstOutput]
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [dict exists $::release_cells [[lindex $loads 0] getName]] } {
      set box [[lindex $loads 0] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  centroid $inst
}

# ============================================================================
# Placement
# ============================================================================

index_fill $block
set pending [new_cells $block]
while { [llength $pending] } {
  set waiting {}
  foreach inst $pending {
    set target [place_target $inst]
    if { $target eq "" } {
      lappend waiting $inst
    } else {
      place_in_fill $block $inst {*}$target
    }
  }
  if { [llength $waiting] == [llength $pending] } {
    utl::error FLW 806 "[llength $waiting] new cells have no placed cell on any of their nets."
  }
  set pending $waiting
}
end_step place

# ============================================================================
# Scan chains
# ============================================================================

# clock_source: the clock port of a net and whether a clock gate lies on the
# way, through gates, buffers and inverters
proc clock_source { net } {
  set gated 0
  while { $net ne "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
      set net [[$cell getFirstInput] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# scan_loads: scan inputs, lockup latches and scan outputs that a net
# reaches through buffers and inverters, each as {object kind}
proc scan_loads { net } {
  set reached {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend reached [list $bterm port]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin eq "SI" } {
        lappend reached [list $inst flop]
      } elseif { [string match DLL* $master] && $pin eq "D" } {
        lappend reached [list $inst latch]
      } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $reached
}

# scan_chain: the cells of one chain from its scan_in port, each as
# {inst kind clock gated}
proc scan_chain { block index } {
  set elements {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while { 1 } {
    set reached [scan_loads $net]
    if { [llength $reached] != 1 } {
      utl::error FLW 807 "Chain $index reaches [llength $reached] scan inputs after [llength $elements] cells."
    }
    lassign [lindex $reached 0] object kind
    if { $kind eq "port" } {
      return $elements
    }
    lassign [clock_source [[$object findITerm CLK] getNet]] clock gated
    lappend elements [list $object $kind $clock $gated]
    set net [[$object findITerm [expr { $kind eq "flop" ? "QN" : "Q" }]] getNet]
  }
}

# chain_lengths: flops in each chain
proc chain_lengths { block chains } {
  set lengths {}
  for { set index 0 } { $index < $chains } { incr index } {
    set flops 0
    foreach element [scan_chain $block $index] {
      if { [lindex $element 1] eq "flop" } {
        incr flops
      }
    }
    lappend lengths $flops
  }
  return $lengths
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { first second } {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr { abs($x1 - $x2) + abs($y1 - $y2) }
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
set chain_cells {}
for { set index 0 } { $index < $chains } { incr index } {
  dict set chain_cells $index [scan_chain $block $index]
}
set lengths_before [chain_lengths $block $chains]
set lengths $lengths_before

# Each new register goes between two flops of its own clock on one of the
# shortest chains, where the detour is least. The chains invert at every
# flop, so SI takes QN straight, as the stitch does.
set scan_hops {}
foreach { name clock } $::eco_new_registers {
  set flop [$block findInst $name]
  if { $flop eq "NULL" } {
    utl::error FLW 808 "The new register $name is not in the design."
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best {}
  for { set index 0 } { $index < $chains } { incr index } {
    if { [lindex $lengths $index] != $shortest } {
      continue
    }
    set previous {}
    foreach element [dict get $chain_cells $index] {
      lassign $element inst kind element_clock
      if { $kind eq "flop" && $element_clock eq $clock && [llength $previous] && [lindex $previous 1] eq "flop"
           && [lindex $previous 2] eq $clock } {
        set cost [expr { [distance $flop [lindex $previous 0]] + [distance $flop $inst] }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $index [lindex $previous 0] $inst]
        }
      }
      set previous $element
    }
  }
  if { $best eq "" } {
    utl::error FLW 809 "No chain of $shortest flops has two $clock flops in a row for $name."
  }
  lassign $best cost index before after

  set output [[$flop findITerm QN] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "eco_scan_net_[llength $scan_hops]"]
    [$flop findITerm QN] connect $output
  }
  set scan_in [$after findITerm SI]
  set input [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $input
  $scan_in connect $output
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  odb::dbStringProperty_create $flop scan_clock $clock

  # The chain is traced again, so that a second register sees this one.
  dict set chain_cells $index [scan_chain $block $index]
  lset lengths $index [expr { [lindex $lengths $index] + 1 }]
  lappend scan_hops [list $name $index [$before getName] [$after getName]]
  utl::info FLW 810 [format "%s joins chain %d between %s and %s (detour %.1f um)." \
    $name $index [$before getName] [$after getName] [ord::dbu_to_microns $cost]]
}
end_step scan

# ============================================================================
# Clock
# ============================================================================

# A new register hangs on the leaf net of the nearest ungated flop of its
# clock.
set clock_leaves {}
foreach { name clock } $::eco_new_registers {
  set flop [$block findInst $name]
  set nearest {}
  dict for { index elements } $chain_cells {
    foreach element $elements {
      lassign $element inst kind element_clock gated
      if { $kind eq "flop" && $inst ne $flop && $element_clock eq $clock && !$gated } {
        set cost [distance $flop $inst]
        if { $nearest eq "" || $cost < [lindex $nearest 0] } {
          set nearest [list $cost $inst]
        }
      }
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 811 "No ungated $clock flop is found for $name."
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  lappend clock_leaves [$leaf getName]
  utl::info FLW 812 [format "%s is clocked from %s, the leaf of %s (%.1f um away)." \
    $name [$leaf getName] [[lindex $nearest 1] getName] [ord::dbu_to_microns [lindex $nearest 0]]]
}

global_connect
write_db $eco_dir/eco_1_placed.odb
end_step clock

# ============================================================================
# Touched endpoints
# ============================================================================

# touched_endpoints: checks that the changed nets reach, by name. Sinks of a
# clock leaf count with their data pins, since the leaf is routed again.
proc touched_endpoints { block } {
  set sources {}
  foreach name [changed_nets $block] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$net getSigType] ne "CLOCK" } {
        lappend sources [string cat [$inst getName] / [[$iterm getMTerm] getName]]
        continue
      }
      foreach data [$inst getITerms] {
        set data_net [$data getNet]
        if { [$data isInputSignal] && $data_net ne "NULL" && [$data_net getSigType] ne "CLOCK" } {
          lappend sources [string cat [$inst getName] / [[$data getMTerm] getName]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend sources [$bterm getName]
      }
    }
  }
  set sources [lsort -unique $sources]
  set pin_names [lsearch -all -inline $sources */*]
  set pins [get_pins -quiet $pin_names]
  if { [llength $pins] != [llength $pin_names] } {
    utl::error FLW 800 "The timer finds [llength $pins] of [llength $pin_names] touched pins."
  }
  set endpoints {}
  foreach object [get_fanout -from $pins -endpoints_only] {
    set name [get_full_name $object]
    if { [string match */* $name] && ![get_property $object is_register_clock] } {
      dict set endpoints $name $object
    }
  }
  foreach port [get_ports -quiet [lsearch -all -inline -not $sources */*]] {
    dict set endpoints [get_full_name $port] $port
  }
  return $endpoints
}

# endpoint_slacks: worst slack of each endpoint, as {name slack}
proc endpoint_slacks { endpoints delay corner } {
  set slacks {}
  if { [dict size $endpoints] == 0 } {
    return $slacks
  }
  set paths [find_timing_paths -path_delay $delay -corner $corner -to [dict values $endpoints] \
    -group_path_count [expr { 4 * [dict size $endpoints] }] -endpoint_path_count 1]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc worst { slacks } {
  if { [dict size $slacks] == 0 } {
    return "none"
  }
  tcl::mathfunc::min {*}[dict values $slacks]
}

# ============================================================================
# Repair of the touched nets
# ============================================================================

# Release cells are locked and held dont_touch, and so is every release
# net, also one that gained a pin, so the repairs can only size the new
# cells and buffer the new nets. A repair of a release net that only gained
# a pin strings buffers along its release loads. dont_touch alone does not
# stop the repairs from moving cells, hence the lock. Fill cells are locked
# but not held, since new cells take their room.
proc hold_release { block state } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::release_cells $name] } {
      continue
    }
    if { ![dict exists $::kept_touch $name] && ![is_fill $inst] } {
      $inst setDoNotTouch $state
    }
    if { $state && [$inst getPlacementStatus] in {PLACED FIRM} } {
      dict set ::held_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif { !$state && [dict exists $::held_status $name] } {
      $inst setPlacementStatus [dict get $::held_status $name]
    }
  }
  if { !$state } {
    set ::held_status {}
  }
  foreach net [$block getNets] {
    if { [dict exists $::release_nets [$net getName]] && ![dict exists $::kept_touch net:[$net getName]] } {
      $net setDoNotTouch $state
    }
  }
}

# isolate_new_loads: one buffer, next to the driver, in front of the new
# loads of each release net that the edit takes over a slew or capacitance
# limit, or whose release loads lose more than the tolerance and are left
# with less than the floor. A new load far from a weak release driver slows
# its release paths, which the buffer takes off again.
proc isolate_new_loads { block slack_floor tolerance } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set violators {}
  foreach line [split $report "\n"] {
    if { [string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line -> pin] } {
      dict set violators [string map {\\ {}} $pin] 1
    }
  }
  set count 0
  foreach name [changed_nets $block] {
    if { ![dict exists $::release_nets $name] } {
      continue
    }
    set net [$block findNet $name]
    if { [$net getSigType] eq "CLOCK" } {
      continue
    }
    set over 0
    set new_loads {}
    set release_loads {}
    foreach iterm [$net getITerms] {
      set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      if { [dict exists $violators [string map {\\ {}} $pin]] } {
        set over 1
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $pin in [dict get $::release_nets $name] } {
        lappend release_loads $pin
      } else {
        lappend new_loads $pin
      }
    }
    if { [llength $new_loads] == 0 || [llength $release_loads] == 0 } {
      continue
    }
    # A single new buffer or inverter is a tap already.
    if { [llength $new_loads] == 1 } {
      regexp {^(.*)/([^/]+)$} [lindex $new_loads 0] -> load_name load_pin
      if { [regexp {^(BUF|INV|HB)} [[[$block findInst $load_name] getMaster] getName]] } {
        continue
      }
    }
    if { !$over } {
      set slack [load_slack $release_loads]
      set before [expr { [dict exists $::release_load_slack $name] ? [dict get $::release_load_slack $name] : 1e9 }]
      if { $slack >= $slack_floor || $slack >= $before - $tolerance } {
        continue
      }
    }
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::isolation_buffer -load_pins [get_pins $new_loads] \
      -buffer_name eco_isolate_$count -net_name eco_isolate_net_$count
    $net setDoNotTouch 1
    regexp {^(.*)/([^/]+)$} [lindex $new_loads 0] -> load_name load_pin
    set buffer [[[[[$block findInst $load_name] findITerm $load_pin] getNet] getFirstOutput] getInst]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      place_in_fill $block $buffer {*}[centroid $buffer]
    } else {
      place_in_fill $block $buffer {*}[centre [$driver getInst]]
    }
    utl::info FLW 824 "$name is over a limit with [llength $new_loads] new loads, which [$buffer getName] now drives."
    incr count
  }
  return $count
}

set held_status {}
set kept_touch {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    dict set kept_touch [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    dict set kept_touch net:[$net getName] 1
  }
}

# The release's extracted parasitics stay loaded, and the timer estimates
# from the placement every net whose pins have changed.
set_dont_use $::env(DONT_USE_CELLS)
hold_release $block 1

set isolation_buffer BUFx4f_ASAP7_75t_R
set isolated [isolate_new_loads $block 60 5]
set unplaced {}
repair_design
place_new $block

set endpoints [touched_endpoints $block]
set setup_slacks [endpoint_slacks $endpoints max slow]
utl::info FLW 813 "[dict size $endpoints] touched endpoints, worst setup [worst $setup_slacks] ps before routing."
if { [dict size $setup_slacks] && [worst $setup_slacks] < 0 } {
  repair_timing -setup -skip_cell_moves -skip_placing_again
  place_new $block
}

# The flow's hold buffers are of this cell, which the platform allows.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_count 0

# hold_slacks: worst hold slack of each endpoint over both corners
proc hold_slacks { endpoints } {
  set slacks [endpoint_slacks $endpoints min fast]
  dict for { name slack } [endpoint_slacks $endpoints min slow] {
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# repair_hold: a buffer before every touched endpoint that misses the hold
# margin at either corner, as long as its setup slack allows
proc repair_hold { block endpoints margin rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set hold_slacks [hold_slacks $endpoints]
    set setup_slacks [endpoint_slacks $endpoints max slow]
    set inserted 0
    dict for { name slack } $hold_slacks {
      if { $slack >= $margin } {
        continue
      }
      if { [dict exists $setup_slacks $name] && [dict get $setup_slacks $name] < 2 * $margin } {
        utl::warn FLW 814 "Hold at $name misses by [expr { $margin - $slack }] ps, but setup leaves no room for a buffer."
        continue
      }
      if { ![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] } {
        continue
      }
      # The buffer goes in front of a held cell's pin, so the hold is lifted
      # from that cell and its net while the buffer is inserted.
      set inst [$block findInst $inst_name]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [[$inst findITerm $pin_name] getNet] setDoNotTouch 0
      insert_buffer -buffer_cell $::hold_buffer -load_pins [dict get $endpoints $name] \
        -buffer_name eco_hold_$::hold_count -net_name eco_hold_net_$::hold_count
      $inst setDoNotTouch $held
      set buffer [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      place_in_fill $block [$buffer getInst] {*}[centre $inst]
      incr ::hold_count
      incr inserted
    }
    if { $inserted == 0 } {
      return
    }
  }
}

repair_hold $block $endpoints $hold_margin 8
if { [llength $unplaced] } {
  utl::error FLW 815 "The repairs left [llength $unplaced] cells without a place."
}

# The legaliser can move only the new cells, which are already on free
# sites, so it is a check here.
detailed_placement
check_placement -verbose
hold_release $block 0
global_connect

write_db $eco_dir/eco_2_repaired.odb
end_step repair

# ============================================================================
# Routing
# ============================================================================

# route_changed: routes every net whose pins differ from the last route or,
# before the first, from the release, and then every net of the cells
# around the new ones if the router finds no way into a pin
proc route_changed { block drc_report } {
  lassign [layout_state $block] cells nets
  dict for { name pins } $nets {
    if { [dict exists $::routed_state $name] } {
      set before [dict get $::routed_state $name]
    } elseif { [dict exists $::release_nets $name] } {
      set before [dict get $::release_nets $name]
    } else {
      set before {}
    }
    if { $pins eq $before } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set ::routed_nets $name 1
    dict set ::routed_state $name $pins
  }
  global_route -end_incremental

  set route_args [list -output_drc $drc_report -verbose 1]
  if { [catch { detailed_route {*}$route_args } message] } {
    # A neighbour of a new cell can lose its way into a pin. Its nets are
    # routed again with the others.
    utl::warn FLW 816 "Detailed routing stopped ($message); the nets around the new cells are routed again."
    global_route -start_incremental
    set reach [ord::microns_to_dbu 2.0]
    foreach inst [new_cells $block] {
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
             || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
            continue
          }
          if { [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
          }
          dict set ::routed_nets [$net getName] 1
        }
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }

  set stream [open $drc_report r]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $violations
}

set routed_nets {}
set routed_state {}
set violations [route_changed $block $reports/eco_route_drc.rpt]
utl::info FLW 817 "The router left $violations violations after routing [dict size $routed_nets] nets."
end_step route

# ============================================================================
# Timing on the routed wires
# ============================================================================

extract $spef
set endpoints [touched_endpoints $block]
set setup_slacks [endpoint_slacks $endpoints max slow]
set hold_slacks  [hold_slacks $endpoints]
utl::info FLW 818 "Routed: touched endpoints worst setup [worst $setup_slacks] ps, hold [worst $hold_slacks] ps."

# A hold miss that only the extracted wires show gets its buffers now, and
# the router takes up the new nets.
if { [dict size $hold_slacks] && [worst $hold_slacks] < $hold_margin } {
  index_fill $block
  global_route -start_incremental
  hold_release $block 1
  repair_hold $block $endpoints $hold_margin 4
  hold_release $block 0
  set violations [route_changed $block $reports/eco_route_drc.rpt]
  extract $spef
  set setup_slacks [endpoint_slacks $endpoints max slow]
  set hold_slacks  [hold_slacks $endpoints]
  utl::info FLW 819 "Routed again: touched endpoints worst setup [worst $setup_slacks] ps, hold [worst $hold_slacks] ps."
}
end_step timing

# ============================================================================
# Fill and checks
# ============================================================================

# Fill goes back only into the gaps that the new cells left, since the
# release rows are full.
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] } {
  utl::error FLW 820 "[llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]."
}
if { $violations } {
  utl::error FLW 821 "The router left $violations violations in $reports/eco_route_drc.rpt."
}

write_db $eco_dir/eco_3_routed.odb
end_step fill

# ============================================================================
# Results
# ============================================================================

set design_setup [worst_slack -max -corner slow]
set design_hold  [worst_slack -min -corner fast]

# Reports that the flow check reads
check_setup -verbose -unconstrained_endpoints > $reports/eco_unconstrained.rpt
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $reports/eco_grid_$net_name.rpt
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/eco_hold.rpt
set design_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
lassign [layout_state $block] final_cells final_nets
set lengths_after [chain_lengths $block $chains]

write_db $eco_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/6_final.def

# Taps, fillers and other cells without a signal pin carry no logic.
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if { [llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] { $mterm getSigType }] {[PG]*}]] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco_dir/6_final.v
file copy -force $::env(ECO_START_SDC) $eco_dir/6_final.sdc
end_step write

# ============================================================================
# Report
# ============================================================================

set added {}
set moved {}
set resized {}
set removed {}
dict for { name cell } $final_cells {
  if { ![dict exists $release_cells $name] } {
    dict incr added [lindex $cell 0]
    continue
  }
  lassign [dict get $release_cells $name] master location orient
  if { [lindex $cell 0] ne $master } {
    lappend resized $name
  }
  if { [lindex $cell 1] ne $location || [lindex $cell 2] ne $orient } {
    lappend moved $name
  }
}
dict for { name cell } $release_cells {
  if { ![dict exists $final_cells $name] } {
    dict incr removed [lindex $cell 0]
  }
}

set stream [open $eco_dir/eco.rpt w]
puts $stream "ECO on [file tail $::env(ECO_START_DB)] with [file tail $::env(ECO_EDIT)]\n"
puts $stream [format "%-34s %8s" "Cells added, by master" count]
foreach master [lsort [dict keys $added]] {
  set count [dict get $added $master]
  puts $stream [format "  %-32s %8d" $master $count]
}
puts $stream [format "%-34s %8s" "Release cells removed, by master" count]
foreach master [lsort [dict keys $removed]] {
  set count [dict get $removed $master]
  puts $stream [format "  %-32s %8d" $master $count]
}
puts $stream [format "%-34s %8d" "Release cells moved" [llength $moved]]
puts $stream [format "%-34s %8d" "Release cells resized" [llength $resized]]
puts $stream [format "%-34s %8d" "Nets whose wires were removed" [dict size $routed_nets]]
puts $stream [format "%-34s %8d" "Hold buffers" $hold_count]
puts $stream [format "%-34s %8d" "Buffers before new loads" $isolated]
puts $stream [format "%-34s %8d" "Router violations" $violations]
puts $stream [format "%-34s %8d" "Nets without wire" [llength $unrouted]]
puts $stream ""
puts $stream [format "%-34s %10s %10s" "Worst slack (ps)" release ECO]
puts $stream [format "%-34s %10s %10.2f" "Touched endpoints, setup (slow)" - [worst $setup_slacks]]
puts $stream [format "%-34s %10s %10.2f" "Touched endpoints, hold (slow)" - [worst [endpoint_slacks $endpoints min slow]]]
puts $stream [format "%-34s %10s %10.2f" "Touched endpoints, hold (fast)" - [worst [endpoint_slacks $endpoints min fast]]]
puts $stream [format "%-34s %10.2f %10.2f" "Whole design, hold (slow)" $release_hold_slow [worst_slack -min -corner slow]]
puts $stream [format "%-34s %10.2f %10.2f" "Whole design, setup (slow)" $release_setup $design_setup]
puts $stream [format "%-34s %10.2f %10.2f" "Whole design, hold (fast)" $release_hold $design_hold]
foreach limit {slew capacitance fanout} release_count $release_limits count $design_limits {
  puts $stream [format "%-34s %10d %10d" "Pins over the $limit limit" $release_count $count]
}
puts $stream [format "%-34s %10d" "Touched endpoints" [dict size $endpoints]]
puts $stream ""
puts $stream [format "%-6s %8s %8s" chain release ECO]
for { set index 0 } { $index < $chains } { incr index } {
  puts $stream [format "%-6d %8d %8d" $index [lindex $lengths_before $index] [lindex $lengths_after $index]]
}
foreach hop $scan_hops {
  lassign $hop name index before after
  puts $stream "$name joins chain $index between $before and $after"
  foreach pin [list $name/SI $after/SI] {
    set hop_pin [get_pins $pin]
    set hop_endpoint [dict create [get_full_name $hop_pin] $hop_pin]
    puts $stream [format "  %-60s setup %8.2f ps   hold %8.2f ps (slow) %8.2f ps (fast)" $pin \
      [worst [endpoint_slacks $hop_endpoint max slow]] [worst [endpoint_slacks $hop_endpoint min slow]] \
      [worst [endpoint_slacks $hop_endpoint min fast]]]
  }
}
foreach leaf $clock_leaves name [dict keys [dict create {*}$::eco_new_registers]] {
  puts $stream "$name is clocked from $leaf"
}
puts $stream ""
puts $stream [format "%-34s %8s" "Step" seconds]
dict for { name seconds } $step_seconds {
  puts $stream [format "  %-32s %8.1f" $name $seconds]
}
puts $stream ""
puts $stream "Fill cells taken out for the new cells (name, master, place):"
foreach item $removed_fill {
  puts $stream "  $item"
}
close $stream

if { [llength $moved] || [llength $resized] } {
  utl::error FLW 822 "[llength $moved] release cells moved and [llength $resized] were resized."
}
