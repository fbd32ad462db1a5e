# ============================================================================
# bumps.tcl    Supply feed points under the bump pads
# ============================================================================

# Bumps stand on a square pitch from the given origin, VDD and VSS in a
# checkerboard, each with a square landing pad. Every M9 strap of the pad's
# net that crosses the pad is fed at three points along the pad. A pad that
# only overhangs the die feeds the straps under its overhang.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
lassign $::env(BUMP_ORIGIN) origin_x origin_y
set pitch $::env(BUMP_PITCH)
set half [expr { $::env(BUMP_PAD) / 2.0 }]

foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps($net_name) [list \
        [ord::dbu_to_microns [expr { ([$wire xMin] + [$wire xMax]) / 2 }]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}

set count 0
for { set column 0 } { $origin_x + $column * $pitch - $half < $die_urx } { incr column } {
  for { set line 0 } { $origin_y + $line * $pitch - $half < $die_ury } { incr line } {
    set x [expr { $origin_x + $column * $pitch }]
    set y [expr { $origin_y + $line * $pitch }]
    set net_name [expr { ($column + $line) % 2 == 0 ? "VDD" : "VSS" }]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x bottom top
      if { abs($strap_x - $x) > $half } {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr { $y + $offset }]
        if { $point_y >= $bottom && $point_y <= $top } {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set fed 1
        }
      }
    }
    if { !$fed && $x < $die_urx && $y < $die_ury } {
      utl::error FLW 940 "The $net_name bump at ($x, $y) has no M9 strap of its net under its pad."
    }
    if { $fed } {
      incr count
    }
  }
}

set file [open $::env(RESULTS_DIR)/bumps.toml w]
puts $file "# ============================================================================"
puts $file "# bumps.toml    Supply feed points, written by flow/bumps.tcl"
puts $file "# ============================================================================"
puts $file ""
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $file "  $point,"
  }
  puts $file "\]"
}
close $file

utl::info FLW 941 "$count bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points."
