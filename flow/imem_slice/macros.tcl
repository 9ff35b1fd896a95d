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

  # Lanes 0 and 1 west with pins east, lanes 2 and 3 east with pins west
  set row [expr {$lane % 2}]
  set x [group_west $bank]
  set y [lindex $::sram_row_y $row]
  if {$lane < 2} {
    set orientation R180
    set y [expr {$y + $::sram_flip_raise}]
  } else {
    set orientation R0
    set x [expr {$x + $::sram_width + [lindex $::group_channels $bank]}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s lane %d bank %d %s at (%.3f, %.3f)" $name $lane $bank $orientation $x $y]
  incr count
}

if {$count != 12} {
  error "expected 12 SRAM macros, placed $count"
}
