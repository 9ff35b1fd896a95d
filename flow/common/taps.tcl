# Rows, end caps and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set distance 25.0

# Cut rows at the macro keep-outs and run the kit's tap insertion
set halo_x 0
set halo_y 0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set halo_y $::env(MACRO_ROWS_HALO_Y)
}
tapcell -distance $distance -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width 1.0

# Collect the taps of each row
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

# Add taps wherever a point of a row lies farther than the tap distance from
# a tap of its own row. Rows beside macros that are too short for tapcell's
# pattern get their taps here.
set tap_width [$tap_master getWidth]
set limit [expr {round($distance * $dbu)}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set taps {}
  if {[dict exists $taps_by_row $y]} {
    foreach span [dict get $taps_by_row $y] {
      if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
        lappend taps [lindex $span 0]
      }
    }
  }

  set reach $x0
  foreach tap [concat [lsort -integer $taps] end] {
    set need [expr {$tap eq "end" ? $x1 : $tap - $limit}]
    while {$reach < $need} {
      set x [expr {min($reach + $limit, $x1 - $tap_width)}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr added
      set reach [expr {$x + $tap_width + $limit}]
    }
    if {$tap ne "end"} {
      set reach [expr {max($reach, $tap + $tap_width + $limit)}]
    }
  }
}
puts "taps: added $added taps in short rows"
