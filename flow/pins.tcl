# ============================================================================
# pins.tcl    Port pins on the south and north edges
# ============================================================================

# The south edge carries the detector's order from west to east. Each lane's
# samples sit over its own channel in the south row, and the tap stream sits
# over the tap tables. The register port and the TAP sit at the north-east,
# next to their logic, and the scan pins share the rest of the north edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set layer $::env(PIN_LAYER)

# bits: port name and width, giving the bit names from 0 up
proc bits { name width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# place_row: pin names, x of the first, pitch, y
proc place_row { names x pitch y } {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  return $x
}

# ============================================================================
# Channel centres of the south row
# ============================================================================

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  if { $master eq "fakeram7_128x64" && [regexp {u_lane(\d+)} $name -> lane] } {
    dict set channel_west $lane $east
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_lane(\d+)} $name -> lane] } {
    dict set channel_east $lane $west
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_table0} $name] } {
    set taps_west $east
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_table1} $name] } {
    set taps_east $west
  }
}

# ============================================================================
# South edge
# ============================================================================

set lane_pitch 0.96
set x 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  set names [lrange [bits smp_data 32] [expr { 8 * $lane }] [expr { 8 * $lane + 7 }]]
  lappend names "smp_dec\[$lane\]"
  set centre [expr { ([dict get $channel_west $lane] + [dict get $channel_east $lane]) / 2.0 }]
  set start [expr { $centre - $lane_pitch * ([llength $names] - 1) / 2.0 }]
  if { $start <= $x } {
    utl::error FLW 920 "The pins of lane $lane overlap those west of them."
  }
  set x [place_row $names $start $lane_pitch 0]
}

set names [concat [bits smp_zone 5] smp_sector core_clk core_rst_n]
set x [place_row $names [expr { $x + $lane_pitch }] $lane_pitch 0]

set tap_pitch 0.336
set names [concat tap_ready tap_valid [bits tap_zone 5] [bits tap_ctx 7] [bits tap_data 64]]
set centre [expr { ($taps_west + $taps_east) / 2.0 }]
set start [expr { $centre - $tap_pitch * ([llength $names] - 1) / 2.0 }]
if { $start <= $x } {
  utl::error FLW 921 "The tap stream pins overlap the sample pins."
}
place_row $names $start $tap_pitch 0

# ============================================================================
# North edge
# ============================================================================

set port_pitch 0.384
set names [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr 16] [bits reg_wdata 32] \
  reg_ack [bits reg_rdata 32] jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo]
set register_start [expr { $die_urx - 4.0 - $port_pitch * [llength $names] }]
place_row $names $register_start $port_pitch $die_ury

set names {scan_en scan_mode}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_pitch [expr { ($register_start - 8.0) / [llength $names] }]
place_row $names 4.0 $scan_pitch $die_ury

# ============================================================================
# Every port placed
# ============================================================================

foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$term getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIXED FIRM LOCKED} } {
    utl::error FLW 922 "Port [$term getName] has no pin."
  }
}
