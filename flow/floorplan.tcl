# ============================================================================
# floorplan.tcl    Die and core of the locked outline, or from the synthesized area
# ============================================================================

# The core holds the synthesized cells and macros at the starting
# utilization, as a rectangle whose long edge is the south one. Its height
# is a whole number of 2.16 um steps (8 rows, 45 M4 tracks), so that macros
# flush with either edge sit on rows and on M4 tracks.

set block [ord::get_db_block]
set db [ord::get_db]

# Flops count at the size of the scan twin that replaces them once the core
# is made. The few TAP flops that stay plain are counted as twins too.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin] && [$db findMaster $twin] ne "NULL" } {
    set master [$db findMaster $twin]
  }
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

set step 2.16
set site 0.054

# Outline fixed at the RTL freeze, else from the utilization
if { [info exists ::env(FLOORPLAN_CORE_SIZE)] && [llength $::env(FLOORPLAN_CORE_SIZE)] == 2 } {
  lassign $::env(FLOORPLAN_CORE_SIZE) width height
} else {
  set core_area [expr { $area / ($::env(FLOORPLAN_UTILIZATION) / 100.0) }]
  set height [expr { round(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $step) * $step }]
  set width [expr { round($core_area / $height / $site) * $site }]
}

# Statistics row: eight mirrored pairs of banks, each with its channel
set bank_width 8.36
set row_width [expr { 8 * (2 * $bank_width + $::env(MACRO_CHANNEL_MIN)) }]
if { $width < $row_width } {
  utl::error FLW 900 "The core is [format %.1f $width] um wide at $::env(FLOORPLAN_UTILIZATION)% utilization, and the statistics row needs [format %.1f $row_width] um."
}

set margin $::env(CORE_MARGIN)
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]

utl::info FLW 901 [format "Cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%." \
  $area $width $height [expr { 100.0 * $area / ($width * $height) }]]
