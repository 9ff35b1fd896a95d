# Rows and taps

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# cut rows at the partitions and run the kit's tap insertion
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Find the rows that tapcell left without a tap. They are the short rows of
# the channels between partitions.
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} continue

  # place a tap in the middle of the row, on the site grid
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "taps: $rows rows, added $added taps in rows that tapcell left out"
