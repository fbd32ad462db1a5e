# ============================================================================
# scan_stitch.tcl    Scan chains stitched in placement order
# ============================================================================

# Each chain takes an equal share of the scan flops, counted from the west,
# and runs from its scan_in pin on the north edge down the west half of its
# strip and back up the east half to its scan_out pin.

set block [ord::get_db_block]

# ============================================================================
# Scan flops and ports
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_clock]
  if { $property eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lappend flops [list $x $y $inst [$property getValue]]
}

set inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend inputs [list [ord::dbu_to_microns [[$bterm getBBox] xMin]] $index]
  }
}
set inputs [lsort -real -index 0 $inputs]
set chains [llength $inputs]

if { $chains == 0 || [llength $flops] < 4 * $chains } {
  utl::error FLW 975 "[llength $flops] scan flops and $chains scan inputs: nothing to stitch."
}

# ============================================================================
# Placement order
# ============================================================================

# Strips of equal count keep the chains within one flop of each other. Each
# half strip is cut into bands as tall as the half is wide, and the bands
# are swept east and west in turn.
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
set first 0
set orders {}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set size [expr { $total / $chains + ($chain < $total % $chains ? 1 : 0) }]
  set strip [lrange $flops $first [expr { $first + $size - 1 }]]
  incr first $size

  set half [expr { $size / 2 }]
  set order {}
  foreach part [list [lrange $strip 0 [expr { $half - 1 }]] [lrange $strip $half end]] direction {south north} {
    set band [expr { max([lindex $part end 0] - [lindex $part 0 0], 2.0) }]
    set ys [lsort -real [lmap flop $part { lindex $flop 1 }]]
    set keyed {}
    foreach flop $part {
      lassign $flop x y
      if { $direction eq "south" } {
        set row [expr { int(([lindex $ys end] - $y) / $band) }]
      } else {
        set row [expr { int(($y - [lindex $ys 0]) / $band) }]
      }
      lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  lappend orders $order
}

# ============================================================================
# Clock groups and chain ends
# ============================================================================

# Flops of another clock than core_clk are drawn together at the place of
# the first of them, so that a chain changes clock at most twice. A chain
# starts on a core_clk flop, and ends on one whose output reaches no port and
# which is not the first stage of a synchronizer.
proc chain_end { flop } {
  set inst [lindex $flop 2]
  set net [[$inst findITerm QN] getNet]
  return [expr { [lindex $flop 3] eq "core_clk"
                 && ![string match *stage1* [$inst getName]]
                 && ($net eq "NULL" || [llength [$net getBTerms]] == 0) }]
}

set arranged {}
foreach order $orders {
  set core {}
  set others {}
  set place -1
  foreach flop $order {
    if { [lindex $flop 3] eq "core_clk" } {
      lappend core $flop
    } else {
      if { $place < 0 } {
        set place [llength $core]
      }
      dict lappend others [lindex $flop 3] $flop
    }
  }
  if { $place < 0 } {
    set order $core
  } else {
    set place [expr { max($place, 1) }]
    set order [concat [lrange $core 0 [expr { $place - 1 }]] {*}[dict values $others] [lrange $core $place end]]
  }

  set last [llength $order]
  while { $last > 0 && ![chain_end [lindex $order [expr { $last - 1 }]]] } {
    incr last -1
  }
  if { $last == 0 } {
    utl::error FLW 976 "A chain has no flop that may end it."
  }
  set end [lindex $order [expr { $last - 1 }]]
  set order [lreplace $order [expr { $last - 1 }] [expr { $last - 1 }]]
  lappend order $end
  lappend arranged $order
}

# ============================================================================
# Stitch
# ============================================================================

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if { $lockup_master eq "NULL" } {
  utl::error FLW 977 "The lockup latch DLLx1_ASAP7_75t_R is in no library."
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if { $buffer_master eq "NULL" } {
  utl::error FLW 978 "The output buffer BUFx2_ASAP7_75t_R is in no library."
}

# output_net: the net on a flop's QN, made if the flop drives nothing
proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-12s %-12s %6s %8s %10s" chain scan_in scan_out flops lockups wire_um]
set lockups 0

foreach order $arranged input $inputs {
  set index [lindex $input 1]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set previous {}
  set chain_lockups 0
  set wire 0.0

  foreach flop $order {
    lassign $flop x y inst clock
    if { [llength $previous] } {
      lassign $previous last_x last_y last_inst last_clock
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
      set net [output_net $block $last_inst]

      # The latch is open while the clock of the flop before it is low, so
      # it holds that flop's data across the next rising edge.
      if { $clock ne $last_clock } {
        set name "scan_lockup_${index}_${chain_lockups}"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation [ord::microns_to_dbu [expr { ($x + $last_x) / 2 }]] [ord::microns_to_dbu [expr { ($y + $last_y) / 2 }]]
        $latch setPlacementStatus PLACED
        incr chain_lockups
      }
    }
    [$inst findITerm SI] connect $net
    set previous $flop
  }

  # scan_out leaves its tie cell and takes the last flop's output.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if { $tied ne "NULL" } {
    set driver [$tied getFirstOutput]
    if { $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1 } {
      odb::dbInst_destroy [$driver getInst]
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  # The chains are stitched after the flow has buffered the ports, and the
  # last flop also drives logic, so scan_out gets a buffer of its own.
  set flop [lindex $previous 2]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net $block $flop]
  set net [odb::dbNet_create $block "scan_out_buffer_${index}_y"]
  [$buffer findITerm Y] connect $net
  $port connect $net
  $buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
  $buffer setPlacementStatus PLACED

  incr lockups $chain_lockups
  puts $report [format "%-6d %-12s %-12s %6d %8d %10.1f" $index "scan_in\[$index\]" "scan_out\[$index\]" [llength $order] $chain_lockups $wire]
}

close $report
utl::info FLW 978 "Stitched $total scan flops into $chains chains with $lockups lockup latches."
