# ============================================================================
# release_channels.tcl    Statistics channels opened before legalization
# ============================================================================

# The channel regions only steer global placement. The legalizer keeps every
# other cell out of a region, so clock and repair buffers could not reach
# the wrapper registers, and the core_clk tree's skew rose from 14 to 107
# ps. The wrapper cells already lie in their channels and move little when
# legalized.

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  if { ![string match statistics_channel_* [$region getName]] } {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
if { $released != 8 } {
  utl::error FLW 965 "Found $released statistics channel regions to release, expected 8."
}
utl::info FLW 966 "Released the 8 statistics channel regions."
