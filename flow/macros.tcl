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

# Every macro pin is a 24 nm square on the pin edge, 24 nm from the macro's
# own M4 supply bars. Where an M5 track crossed a pin, the router dropped a
# via onto it whose M4 cover broke spacing to those bars, so each macro moves
# a few nm towards its channel until its pins lie midway between two M5
# tracks.
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$grid getGridX] first second
set ::m5_origin $first
set ::m5_step [expr { $second - $first }]

# snap: macro, x of its lower-left corner in database units, orientation and
# direction of the channel (1 east, -1 west); returns the new x
proc snap { inst x orientation direction } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set box [$mterm getBBox]
      break
    }
  }
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $orientation eq "MY" } {
    set centre [expr { [[$inst getMaster] getWidth] - $centre }]
  }
  set middle [expr { $::m5_step / 2 }]
  for { set shift 0 } { $shift < $::m5_step } { incr shift } {
    set moved [expr { $x + $direction * $shift }]
    set offset [expr { ($moved + $centre - $::m5_origin) % $::m5_step }]
    if { abs($offset - $middle) <= $::m5_step / 8 } {
      return $moved
    }
  }
  utl::error FLW 914 "No place near [ord::dbu_to_microns $x] um keeps M5 tracks off the pins of [$inst getName]."
}

# place_pair: west macro (mirrored), east macro, centre of the channel, row
# bottom and channel width, all in microns. Positions are worked out in
# database units, so that pairs that abut do not overlap by rounding.
proc place_pair { west east centre bottom channel } {
  set centre [ord::microns_to_dbu $centre]
  set half [expr { [ord::microns_to_dbu $channel] / 2 }]
  set west_x [expr { $centre - $half - [[$west getMaster] getWidth] }]
  set east_x [expr { $centre + $half }]
  place_at $west [snap $west $west_x MY 1] $bottom MY
  place_at $east [snap $east $east_x R0 -1] $bottom R0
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

# The tap pair is flush with the east edge, under the tap stream pins. The
# lanes abut from the west edge, each derivative table against the
# accumulator of the lane before it, and the free width between lane 3 and
# the tap pair holds the tap write and stream logic. Cells in a gap between
# two lanes read macros whose pins face away from them, so their wires
# crossed the macros on M6, the only horizontal layer over the row.
set south_y [expr { $core_lly + $::env(SOUTH_BAND) }]
set channel $::env(MACRO_CHANNEL)

set table_width [ord::dbu_to_microns [[[dict get $tables 0] getMaster] getWidth]]
set taps_centre [expr { $core_urx - $table_width - $channel / 2.0 }]
place_pair [dict get $tables 0] [dict get $tables 1] $taps_centre $south_y $channel

set channel_dbu [ord::microns_to_dbu $channel]
set left [ord::microns_to_dbu $core_llx]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set deriv [dict get $derivs $lane]
  set accum [dict get $accums $lane]
  set deriv_x [snap $deriv $left MY 1]
  set accum_x [snap $accum [expr { $left + [[$deriv getMaster] getWidth] + $channel_dbu }] R0 -1]
  place_at $deriv $deriv_x $south_y MY
  place_at $accum $accum_x $south_y R0
  set left [expr { $accum_x + [[$accum getMaster] getWidth] }]
}

set free [expr { $taps_centre - $channel / 2.0 - $table_width - [ord::dbu_to_microns $left] }]
if { $free < 0 } {
  utl::error FLW 913 "The south row is [format %.1f [expr { -$free }]] um wider than the core."
}

utl::info FLW 912 [format "Statistics pairs %.2f um apart with %.2f um channels; %.2f um free west of the tap tables." \
  $pair_pitch $bank_channel $free]
