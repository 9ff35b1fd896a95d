# Slice macro geometry

# Three bank groups of two macro columns, back to back with their neighbours.
# Groups 0 and 1 hold 16 slots and get the wider channels; group 2 holds
# the last NSLOT - 32.
set ::sram_width 33.25
set ::sram_height 46.8
set ::group_channels {21.006 21.006 13.986}

# Both macro rows stand near the north edge, so that the band under them is
# one block of rows, 28 um high. Five rows stay above them, where the clock
# tree's buffers over the macros can be legalized. R180 puts a macro's pins
# half an M4 pitch off the track grid, so the west columns are raised by
# 24 nm.
set ::sram_row_y {28.272 75.072}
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
