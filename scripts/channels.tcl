# Channel widths between the top's partitions

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 12}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "channels: [$block getName]"

# Collect the partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set partitions [lsort -integer -index 1 $partitions]
set names [lmap partition $partitions {lindex $partition 0}]
puts "  order: [join $names { | }]"
if {$names ne {u_slice0 u_slice1 u_adu u_slice2 u_slice3}} {
  puts "CHANNELS FAIL: wanted the order u_slice0 | u_slice1 | u_adu | u_slice2 | u_slice3"
  exit 1
}

# Measure each gap, which must also face its neighbours
set widest 0.0
set failures 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lassign $west west_name - west_right west_bottom west_top
  lassign $east east_name east_left - east_bottom east_top
  set width [expr {($east_left - $west_right) / double($dbu)}]
  set facing [expr {(min($west_top, $east_top) - max($west_bottom, $east_bottom)) / double($dbu)}]
  set ok [expr {$width > 0 && $width <= $limit && $facing > 0}]
  if {!$ok} { incr failures }
  set widest [expr {max($widest, $width)}]
  puts [format "  %-4s %-8s to %-8s %7.3f um wide, %7.3f um facing" [expr {$ok ? "ok" : "FAIL"}] $west_name $east_name $width $facing]
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "CHANNELS %s: widest channel %.3f um, %d of 4 outside 0 to %s um (limit %s um)" $verdict $widest $failures $limit $limit]
exit [expr {$failures ? 1 : 0}]
