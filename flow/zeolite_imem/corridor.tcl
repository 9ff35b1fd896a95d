# M6 use over u_slice1

if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  set guides $::env(GUIDES)
} else {
  set guides $::env(RESULTS_DIR)/route.guide
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[$block findInst u_slice1] getBBox]
set middle [expr {([$slice xMin] + [$slice xMax]) / 2}]

# Count the M6 guide segments that cross the middle of the slice
set used 0
set nets {}
set net ""
set file [open $guides]
while {[gets $file line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
    lassign $line x0 y0 x1 y1
    if {$x0 <= $middle && $x1 >= $middle && $y1 > [$slice yMin] && $y0 < [$slice yMax]} {
      incr used
      dict set nets $net 1
    }
  }
}
close $file

# Tracks over the slice's height, less those under the supply shapes on M6
# at the middle of the slice, which are the via stacks of the bands
set pitch [[[[ord::get_db] getTech] findLayer M6] getPitch]
set tracks [expr {[$slice getDY] / $pitch}]
set m6 [[[ord::get_db] getTech] findLayer M6]
set blocked {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$m6 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      } elseif {[$box getTechLayer] ne $m6} {
        continue
      }
      foreach shape [list $box] {
        if {[$shape yMax] <= [$slice yMin] || [$shape yMin] >= [$slice yMax]} continue
        if {[$shape xMin] > [$slice xMax] || [$shape xMax] < [$slice xMin]} continue
        lappend blocked [list [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set covered 0
set reach [$slice yMin]
foreach span [lsort -integer -index 0 $blocked] {
  lassign $span y0 y1
  set y0 [expr {max($y0, $reach)}]
  if {$y1 > $y0} {
    incr covered [expr {$y1 - $y0}]
    set reach $y1
  }
}
set free [expr {$tracks - $covered / $pitch}]
puts [format "corridor: %d M6 guides of %d nets cross x %.3f um over u_slice1, of %d M6 tracks over its height (%d under supply via stacks, %d free), %.1f%% of the free tracks" \
  $used [dict size $nets] [expr {$middle / double($dbu)}] $tracks [expr {$covered / $pitch}] $free \
  [expr {100.0 * $used / $free}]]
