# M6 use over u_slice1

read_db $::env(ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose
write_guides $::env(GUIDES)

# count the nets whose M6 guides cross the middle of the slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[$block findInst u_slice1] getBBox]
set middle [expr {([$slice xMin] + [$slice xMax]) / 2}]
set crossing {}
set net ""
set file [open $::env(GUIDES)]
while {[gets $file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
    lassign $line x0 y0 x1 y1
    if {$x0 <= $middle && $x1 >= $middle && $y1 > [$slice yMin] && $y0 < [$slice yMax]} {
      dict set crossing $net 1
    }
  }
}
close $file

set tracks [expr {int([$slice dy] / 64)}]
puts [format "corridor: %d nets on M6 cross the middle of u_slice1 (x %.3f um), of %d M6 tracks over its height, %.1f%%" \
  [dict size $crossing] [expr {$middle / double($dbu)}] $tracks [expr {100.0 * [dict size $crossing] / $tracks}]]
