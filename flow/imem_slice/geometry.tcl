# Slice macro geometry

# Three bank groups of two macro columns, back to back with their neighbours.
# Groups 0 and 1 hold 16 slots and get the wider channels; group 2 holds
# the last NSLOT - 32.
set ::sram_width 33.25
set ::sram_height 46.8
set ::group_channels {21.006 21.006 13.986}

# Both macro rows stand near the north edge, so that the band under them is
# one block of rows, 23.7 um high. The 21 rows above them carry the north
# inputs and the per-lane controls from channel to channel, which cannot
# cross a macro: with five rows there, those wires crossed the macros in the
# global route instead (runs/r13). R180 puts a macro's pins half an M4 pitch
# off the track grid, so the west columns are raised by 24 nm. The rows move
# in steps of 2.16 um, a whole number of rows and of M4 pitches.
set ::sram_row_y {23.952 70.752}
set ::sram_flip_raise 0.024

# West edge of each group's west column (um)
proc group_west {bank} {
  set x 0.216
  for {set b 0} {$b < $bank} {incr b} {
    set x [expr {$x + 2 * $::sram_width + [lindex $::group_channels $b]}]
  }
  return $x
}

# Span of the south edge that a group's ALUs take (um)
proc group_span {bank die_width} {
  set low [expr {$bank == 0 ? 0.0 : [group_west $bank]}]
  set high [expr {$bank == 2 ? $die_width : [group_west [expr {$bank + 1}]]}]
  return [list $low $high]
}
