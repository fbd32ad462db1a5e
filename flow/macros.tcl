# ============================================================================
# macros.tcl    Macro rows placed by master and instance index
# ============================================================================

# Kit macros have their pins on the west edge. Each pair below faces one
# shared channel: the west macro of a pair is mirrored (MY), so its pins
# move to its east edge.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Offsets from the core's corner are whole 2.16 um steps in y, which keeps
# rows and M4 tracks aligned with the macro pins.
set step 2.16

# ============================================================================
# Macros by master and index
# ============================================================================

set banks {}
set derivs {}
set accums {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { $master eq "fakeram7_256x32" && [regexp {gen_bank\[(\d+)\]} $name -> index] } {
    dict set banks $index $inst
  } elseif { $master eq "fakeram7_128x64" && [regexp {u_lane(\d+)} $name -> index] } {
    dict set derivs $index $inst
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_lane(\d+)} $name -> index] } {
    dict set accums $index $inst
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_table(\d+)} $name -> index] } {
    dict set tables $index $inst
  } else {
    utl::error FLW 910 "Macro $name ($master) has no place in the floorplan."
  }
}

foreach { kind found expected } [list statistics $banks 16 derivative $derivs 4 accumulator $accums 4 tap $tables 2] {
  set wanted {}
  for { set index 0 } { $index < $expected } { incr index } {
    lappend wanted $index
  }
  if { [lsort -integer [dict keys $found]] ne $wanted } {
    utl::error FLW 911 "Expected $expected $kind macros indexed from 0, found [lsort -integer [dict keys $found]]."
  }
}

# ============================================================================
# Placement procedures
# ============================================================================

# place_pair: west macro (mirrored), east macro, centre of the channel, row
# bottom and channel width, all in microns. Positions are worked out in
# database units, so that pairs that abut do not overlap by rounding.
proc place_pair { west east centre bottom channel } {
  set centre [ord::microns_to_dbu $centre]
  set half [expr { [ord::microns_to_dbu $channel] / 2 }]
  set west_x [expr { $centre - $half - [[$west getMaster] getWidth] }]
  set east_x [expr { $centre + $half }]
  place_at $west $west_x $bottom MY
  place_at $east $east_x $bottom R0
}

# place_at: macro, x of the lower-left corner in database units, y in
# microns, orientation
proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# North row: statistics banks
# ============================================================================

# Flush with the north edge. Bank 2k is the west (mirrored) half of pair k,
# and the pairs share the width evenly. Where the core is too narrow for the
# full channel, the channel gives way and the pairs abut.
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set north_y [expr { $core_lly + floor(($core_ury - $core_lly - $bank_height) / $step) * $step }]
set pair_pitch [expr { ($core_urx - $core_llx) / 8.0 }]
set bank_channel [expr { min($::env(MACRO_CHANNEL), floor(($pair_pitch - 2 * $bank_width) * 500 - 1) / 500.0) }]

for { set pair 0 } { $pair < 8 } { incr pair } {
  set centre [expr { $core_llx + ($pair + 0.5) * $pair_pitch }]
  place_pair [dict get $banks [expr { 2 * $pair }]] [dict get $banks [expr { 2 * $pair + 1 }]] \
    $centre $north_y $bank_channel
}

# ============================================================================
# South row: lanes west to east, then the tap tables
# ============================================================================

# The tap pair is flush with the east edge, under the tap stream pins, and
# the four lanes share the width to the west of it.
set south_y [expr { $core_lly + $::env(SOUTH_BAND) }]
set channel $::env(MACRO_CHANNEL)

set table_width [ord::dbu_to_microns [[[dict get $tables 0] getMaster] getWidth]]
set taps_centre [expr { $core_urx - $table_width - $channel / 2.0 }]
place_pair [dict get $tables 0] [dict get $tables 1] $taps_centre $south_y $channel

set lanes_urx [expr { $taps_centre - $channel / 2.0 - $table_width }]
set lane_pitch [expr { ($lanes_urx - $core_llx) / 4.0 }]
set deriv_width [ord::dbu_to_microns [[[dict get $derivs 0] getMaster] getWidth]]
set accum_width [ord::dbu_to_microns [[[dict get $accums 0] getMaster] getWidth]]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set group [expr { $deriv_width + $channel + $accum_width }]
  set left [expr { $core_llx + $lane * $lane_pitch + ($lane_pitch - $group) / 2.0 }]
  place_pair [dict get $derivs $lane] [dict get $accums $lane] \
    [expr { $left + $deriv_width + $channel / 2.0 }] $south_y $channel
}

utl::info FLW 912 [format "Statistics pairs %.2f um apart with %.2f um channels; lane pitch %.2f um." \
  $pair_pitch $bank_channel $lane_pitch]
