# North band released

# Remove the partial blockage, so that legalization and the hold repair
# after the clock tree can use the room it kept free
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "north band: $removed partial blockage removed"
