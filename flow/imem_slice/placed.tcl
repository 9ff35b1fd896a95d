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

# Move the buffer of every north or south port over a macro into the band,
# straight below or above its pin. Placed in a channel, such a buffer
# reached its pin through a horizontal wire over the macros, where M2 and
# M4 are blocked, which overflowed the global route (runs/r19).
lassign [band_span] band_low band_high
set channels {}
foreach bank {0 1 2} {
  set x0 [expr {[group_west $bank] + $::sram_width}]
  lappend channels [list $x0 [expr {$x0 + [lindex $::group_channels $bank]}]]
}
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    set y [expr {$band_low + 0.3}]
  } elseif {[$box yMax] == [$die yMax]} {
    set y [expr {$band_high - 0.6}]
  } else {
    continue
  }
  set over_channel 0
  foreach channel $channels {
    if {$x > [lindex $channel 0] - 1.0 && $x < [lindex $channel 1] + 1.0} {
      set over_channel 1
    }
  }
  if {$over_channel} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "port buffers: $moved moved into the band under or over their pins"
