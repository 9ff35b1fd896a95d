# Channels held sparse

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block part of every site in the channels for the global placer alone.
# The read registers, parity and merge then stay in the band, and the
# channels keep the write registers and the SRAMs' input logic, so that
# only the read data crosses each channel's mouth.
set count 0
foreach {name x0 y0 x1 y1} [slice_regions [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] {
  if {![string match channel* $name]} continue
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
  incr count
}
puts "channels: $count partial blockages at $::env(CHANNEL_DENSITY)% density"
