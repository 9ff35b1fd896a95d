# Bypass stage fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the channels between the west pair and between the east pair of slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "imem_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set channels [dict create \
  u_byp_a [list [lindex $slices 0] [lindex $slices 1]] \
  u_byp_b [list [lindex $slices 2] [lindex $slices 3]]]

# Keep 10 um free at each end of the channel for the repeaters of the
# broadcast and write buses, which cross near the slices' north edge.
set margin [expr {round(10.0 * $dbu)}]

dict for {stage pair} $channels {
  lassign $pair west east

  # take the channel's width from its rows
  set x0 [$east xMin]
  set x1 [$west xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
    }
  }
  if {$x1 <= $x0} {
    error "no rows between the slices for $stage"
  }
  set y0 [expr {[$west yMin] + $margin}]
  set y1 [expr {[$west yMax] - $margin}]

  # fence the stage's flops into its channel
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$stage." [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of $stage to fence"
  }
  puts [format "fences: %s, %d cells in x %.3f to %.3f, y %.3f to %.3f um" $stage $members \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
