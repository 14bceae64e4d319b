# ============================================================================
# channels_release.tcl
# Lifts the channels' density limits before legalization
# ============================================================================

# The channel limits steer global placement only. The detailed placer stalls
# on partial blockages (minutes against a second without them), so they are
# removed once the cells have their rough places.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
utl::info FLW 721 "channels_release: $lifted channel density limits lifted"
