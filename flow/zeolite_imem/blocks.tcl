# Partition placement

source [file join [file dirname [info script]] ../common/supply.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Corners snap to 0.432 um, a multiple of the site width and of the M5 pitch,
# so that every partition pin lands on a track of the top.
set grid 0.432

# A block that hangs from the north strip drops to the next M4 track below
# it, because its own M4 pins sit on its own tracks and the block's height is
# not a whole number of them. It leaves a gap of up to 0.048 um under the
# strip.
set track_pitch 0.048
set west_strip 5.0
set east_strip 5.0
set channel 10.0

# find the partitions
set slices {}
set adu ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    imem_slice { lappend slices $inst }
    imem_adu { set adu $inst }
  }
}
if {[llength $slices] != 4 || $adu eq ""} {
  error "expected four imem_slice and one imem_adu instances"
}

# Sort the slices by the first ALU that they drive and by the broadcast copy
# that feeds them. The west copy feeds the slices west of u_adu.
proc driver_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName]/$pin has no driver"
}

set west {}
set east {}
foreach slice $slices {
  regexp {\[(\d+)\]} [driver_of $slice {alu_ctl[0]}] -> first_bit
  switch -glob [driver_of $slice {bc_valid[0]}] {
    bcw_* { lappend west [list $first_bit $slice] }
    bce_* { lappend east [list $first_bit $slice] }
    default { error "[$slice getName] is fed by no broadcast copy" }
  }
}
set order [concat \
  [lmap entry [lsort -integer -index 0 $west] {lindex $entry 1}] \
  $adu \
  [lmap entry [lsort -integer -index 0 $east] {lindex $entry 1}]]

# Place west to east, all R0. The slices stand on the south strip and u_adu
# hangs from the north strip, as the partitions' supply pads assume.
set x [expr {ceil($west_strip / $grid - 1e-6) * $grid}]
foreach inst $order {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[dict get $::partition_anchor [$master getName]] eq "south"} {
    set y $::south_strip_top
  } else {
    set y [expr {floor(($::north_strip_bottom - $height) / $track_pitch + 1e-6) * $track_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "blocks: %-9s %-10s at (%.3f, %.3f) to (%.3f, %.3f)" \
    [$inst getName] [$master getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set last_edge [expr {$x + $width}]
  set x [expr {ceil(($last_edge + $channel) / $grid - 1e-6) * $grid}]
}

# check the east strip
set margin [expr {$die_width - $last_edge}]
if {$margin < $east_strip - 0.01} {
  error [format "east strip is %.3f um, below %.1f um: widen DIE_AREA" $margin $east_strip]
}
puts [format "blocks: east strip %.3f um" $margin]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] partition_obstructions.tcl]
