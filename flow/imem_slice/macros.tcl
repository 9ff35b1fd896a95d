# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

source [file join [file dirname [info script]] geometry.tcl]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
    error "cannot read lane and bank from $name"
  }

  # Read pins toward the band and the group's channel
  set row [sram_row $lane]
  set column [sram_column $lane]
  set x [expr {[group_west $bank] + $column * ($::sram_width + [lindex $::group_channels $bank])}]
  set y [lindex $::sram_row_y $row]
  set orientation [lindex $::sram_orientations $row $column]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s lane %d bank %d %s at (%.3f, %.3f)" $name $lane $bank $orientation $x $y]
  incr count
}

if {$count != 12} {
  error "expected 12 SRAM macros, placed $count"
}
