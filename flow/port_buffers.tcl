# ============================================================================
# port_buffers.tcl    Input port buffers fixed at their pins
# ============================================================================

# Global placement leaves the buffer of a north or south input up to 100 um
# from its pin, so the pin drives a long wire that a top-level model can only
# lump at the pin. Each buffer is placed in the row next to its pin's edge and
# fixed there before the resizer runs, which then sizes it for the wire it
# drives into the block. Timing-driven placement has already put an
# inverter in place of some ports' buffers, and those are placed alike.

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ============================================================================
# Buffers of the input ports
# ============================================================================

set buffers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set inst [$load getInst]
  if { ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend buffers [list $x $y $inst [$bterm getName]]
}

if { [llength $buffers] == 0 } {
  utl::error FLW 930 "No input port has a buffer or inverter of its own to place."
}

# ============================================================================
# Rows along the edges
# ============================================================================

# Rows are cut around the macros and their keep-outs, so the candidate sites
# of a buffer are taken from every row piece within a few rows of its edge
# and about a micron either side of the site nearest its pin.
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_box yMax] - [$row_box yMin] }]
set band [expr { 6 * $row_height }]
set reach [expr { 20 * $site_width }]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [$core yMin] + $band || [$box yMax] > [$core yMax] - $band } {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}

set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < [$core yMin] + $band || [$box yMax] > [$core yMax] - $band } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free: boxes taken, lower left corner and size of a box; whether the box
# overlaps none of them
proc free { taken x y width height } {
  foreach box $taken {
    lassign $box x1 y1 x2 y2
    if { $x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1 } {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Placement
# ============================================================================

set placed 0
set farthest 0
foreach buffer [lsort -integer -index 0 $buffers] {
  lassign $buffer x y inst port
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  set sites {}
  foreach row $rows {
    lassign $row row_y row_xmin row_xmax orient
    if { ($row_y < $middle) != ($y < $middle) } {
      continue
    }
    set column [expr { int(round(($x - $width / 2.0 - $row_xmin) / double($site_width))) }]
    set last [expr { ($row_xmax - $row_xmin - $width) / $site_width }]
    set low [expr { max(0, min($column, $last) - $reach / $site_width) }]
    set high [expr { min($last, max($column, 0) + $reach / $site_width) }]
    for { set site $low } { $site <= $high } { incr site } {
      set left [expr { $row_xmin + $site * $site_width }]
      set distance [expr { abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y) }]
      lappend sites [list $distance $left $row_y $orient]
    }
  }

  set done 0
  foreach site [lsort -integer -index 0 $sites] {
    lassign $site distance left bottom orient
    if { [free $taken $left $bottom $width $height] } {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      lappend taken [list $left $bottom [expr { $left + $width }] [expr { $bottom + $height }]]
      set farthest [expr { max($farthest, $distance) }]
      set done 1
      break
    }
  }
  if { !$done } {
    utl::error FLW 931 "No free sites near the pin of $port for [$inst getName]."
  }
  incr placed
}

utl::info FLW 932 "Fixed $placed input buffers and inverters at their pins, the farthest [ord::dbu_to_microns $farthest] um from its pin."
