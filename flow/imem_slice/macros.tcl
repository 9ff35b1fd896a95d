# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Bank groups of two columns facing a 16 um channel, above a 13 um south band
set channel 16.0
set south_band 12.96
set group_pitch [expr {$die_width / 3.0}]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
    error "cannot read lane and bank from $name"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Split the group's spare width between its two back edges, on the site grid
  set back [expr {floor(($group_pitch - 2 * $width - $channel) / 2.0 / 0.054) * 0.054}]
  set x [expr {$bank * $group_pitch + $back}]
  set y [expr {$south_band + ($lane % 2) * $height}]

  # Lanes 0 and 1 west with pins east, lanes 2 and 3 east with pins west.
  # R180 moves the pins off the M4 tracks by half a pitch, so that column
  # is raised by 24 nm.
  if {$lane < 2} {
    set orientation R180
    set y [expr {$y + 0.024}]
  } else {
    set orientation R0
    set x [expr {$x + $width + $channel}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s lane %d bank %d %s at (%.3f, %.3f)" $name $lane $bank $orientation $x $y]
  incr count
}

if {$count != 12} {
  error "expected 12 SRAM macros, placed $count"
}
