# ============================================================================
# taps.tcl    Well taps, also in short rows beside macros
# ============================================================================

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The stock step can leave row pieces under TAP_SHORT_ROW um beside a macro
# without a tap, and the channels between paired macros are such pieces.
# Every row piece that still holds no tap gets one in its middle.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]

set taps {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $master } {
    set tap [$inst getBBox]
    dict lappend taps [$tap yMin] [list [$tap xMin] [$tap xMax]]
  }
}

set added 0
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [ord::dbu_to_microns [$box getDX]] < $::env(TAP_SHORT_ROW) } {
    incr short
  }
  set tapped 0
  if { [dict exists $taps [$box yMin]] } {
    foreach tap [dict get $taps [$box yMin]] {
      lassign $tap west east
      if { $west >= [$box xMin] && $east <= [$box xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { $tapped } {
    continue
  }

  set site_width [[$row getSite] getWidth]
  set sites [expr { ([$box getDX] - $tap_width) / $site_width }]
  set x [expr { [$box xMin] + ($sites / 2) * $site_width }]
  set inst [odb::dbInst_create $block $master "TAP_SHORT_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIXED
  incr added
}

utl::info FLW 930 "$short row pieces under $::env(TAP_SHORT_ROW) um; $added taps added where the stock step placed none."
