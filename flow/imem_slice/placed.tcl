# After global placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the channels' partial blockages, so that legalization and the
# repairs after the clock tree can use the room they kept free
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "channels: $removed partial blockages removed"

# Fence the write registers
source [file join [file dirname [info script]] write_fences.tcl]
fence_write_rows

# Port cells into the band
source [file join [file dirname [info script]] port_cells.tcl]
move_port_cells

# Read cones out of the band beside their pin fields
source [file join [file dirname [info script]] read_fields.tcl]
move_read_cones
