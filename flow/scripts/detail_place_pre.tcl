# The bank channels' partial blockages steer global placement only. The
# legalizer treats any blockage as full and would clear the channels, so they
# go before detailed placement.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::report "Channels: $removed partial blockages removed before legalization"
