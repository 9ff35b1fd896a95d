# Channels released

# Remove the partial blockages, so that legalization and the repairs after
# the clock tree can use the room they kept free
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "channels: $removed partial blockages removed"
