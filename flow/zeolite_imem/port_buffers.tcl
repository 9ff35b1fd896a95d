# Port buffers at the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# collect row origins and orientations
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Return the port's buffer: the only load of an input, the driver of an output
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    return ""
  }
  return $inst
}

# Move each buffer to the row next to its pin. The detailed placer spreads
# the buffers that share a spot. Holding them there, fixed, through global
# placement stalled the placer at an overflow of about 0.17.
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set inst [port_buffer $bterm]
  if {$inst eq ""} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$y < [$core yMin]} {
    set edge south
    set y [lindex $row_ys 0]
  } elseif {$y > [$core yMax]} {
    set edge north
    set y [lindex $row_ys end]
  } elseif {$x < [$core xMin]} {
    set edge west
    set x [expr {[$core xMin] + $width / 2}]
  } else {
    set edge east
    set x [expr {[$core xMax] - $width / 2}]
  }
  if {$edge in {west east}} {
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  }
  set x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  $inst setOrient [dict get $rows $y]
  $inst setLocation $x $y
  dict incr placed $edge
}
puts "port buffers: moved to their pins, [join [lmap {edge count} $placed {format "%d %s" $count $edge}] {, }]"
