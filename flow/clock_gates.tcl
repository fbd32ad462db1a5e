# ============================================================================
# clock_gates.tcl    Clock gates placed at their registers, copied by cluster
# ============================================================================

# The placer leaves a clock gate between its enable logic and its registers.
# Each gate of a wrapper is moved to the middle of the registers that it
# clocks, so that its gated net stays short. Where those registers lie in
# more than one cluster, each further cluster gets a copy of the gate on the
# same clock, enable and test enable. The detailed placer then legalizes
# every gate.

set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]
set least $::env(CLOCK_GATE_LEAST)

# ============================================================================
# Procedures
# ============================================================================

# centre: mean position of pins
proc centre { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  list [expr { round($x / [llength $iterms]) }] [expr { round($y / [llength $iterms]) }]
}

# spread: half-perimeter of the box around pins
proc spread { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }
}

# clusters: the pins split at the median of the longer side of their box
# until each box is at most span wide plus high, keeping least pins or more
# in each part
proc clusters { iterms span least } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $width + $height <= $span || [llength $iterms] < 2 * $least } {
    return [list $iterms]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
  set half [expr { [llength $sorted] / 2 }]
  set first [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 1 }]
  set second [lmap item [lrange $sorted $half end] { lindex $item 1 }]
  concat [clusters $first $span $least] [clusters $second $span $least]
}

# place_at: an instance centred on a point
proc place_at { inst point } {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Gates of the wrappers
# ============================================================================

set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [regexp {(^|\.)u_gate[^.]*\.u_icg$} $name] } {
    lappend gates $inst
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 970 "No $::env(CLOCK_GATE_CELL) clock gate inside a clock gate wrapper."
}

# ============================================================================
# Move and copy
# ============================================================================

set copies 0
set report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $report [format "%-56s %6s %6s %10s %10s" gate leaves copies span_before span_after]

foreach gate $gates {
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net eq "NULL" } {
    utl::error FLW 971 "Clock gate [$gate getName] drives nothing."
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend leaves $iterm
    }
  }
  set before [spread [concat [list $output] $leaves]]

  set parts [clusters $leaves $span $least]
  place_at $gate [centre [lindex $parts 0]]
  set after [spread [concat [list $output] [lindex $parts 0]]]

  # Copies take the gate's inputs and the leaves of one cluster each.
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_output [$copy findITerm [[$output getMTerm] getName]]
    $copy_output connect [odb::dbNet_create $block "[$net getName]_copy$index"]
    foreach leaf $part {
      $leaf disconnect
      $leaf connect [$copy_output getNet]
    }
    place_at $copy [centre $part]
    set after [expr { max($after, [spread [concat [list $copy_output] $part]]) }]
    incr copies
  }

  puts $report [format "%-56s %6d %6d %10.1f %10.1f" [string map {\\ {}} [$gate getName]] [llength $leaves] \
    $index [ord::dbu_to_microns $before] [ord::dbu_to_microns $after]]
}
close $report

utl::info FLW 972 [format "Placed %d clock gates at their leaves and added %d copies." [llength $gates] $copies]
