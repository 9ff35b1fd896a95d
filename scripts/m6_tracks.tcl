# M6 tracks over u_slice1 from the top's global route

set cut_step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 5.0}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set slice_inst [$block findInst u_slice1]
if {$slice_inst eq "NULL"} {
  puts "M6_TRACKS FAIL: [$block getName] has no u_slice1"
  exit 1
}
set slice [$slice_inst getBBox]
puts [format "m6_tracks: %s, u_slice1 at x %.3f to %.3f um, y %.3f to %.3f um" [$block getName] \
  [expr {[$slice xMin] / double($dbu)}] [expr {[$slice xMax] / double($dbu)}] \
  [expr {[$slice yMin] / double($dbu)}] [expr {[$slice yMax] / double($dbu)}]]

# Take the guides stored with the database, or route globally now. The
# detailed wires are not read, so a routed database must keep its guides.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {!$guided && $wired} {
  puts "M6_TRACKS FAIL: the database is routed but kept no guides, and its wires are not read"
  exit 1
}
if {$guided} {
  puts "m6_tracks: reading the guides stored in the database"
} else {
  puts "m6_tracks: no guides stored, routing globally as the top's flow would (an estimate)"
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_iterations 10
  if {[info exists ::env(SAVE)]} {
    write_db $::env(SAVE)
    puts "m6_tracks: wrote the routed database with its guides to $::env(SAVE)"
  }
}

# Collect each signal net's M6 spans over the slice
set spans {}
set guide_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} continue
    incr guide_count
    set box [$guide getBox]
    if {[$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} continue
    if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax]} continue
    lappend spans [list [$net getName] [$box xMin] [$box xMax]]
  }
}
puts "m6_tracks: $guide_count M6 guides, [llength $spans] of them over u_slice1"
if {$guide_count == 0} {
  puts "M6_TRACKS FAIL: the global route left no guide on M6"
  exit 1
}

# M6 tracks over the slice, less those in the supply via stacks
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  puts "M6_TRACKS FAIL: no M6 track grid"
  exit 1
}
set tracks [lmap y [$grid getGridY] {
  if {$y > [$slice yMin] && $y < [$slice yMax]} {set y} else continue
}]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set touches [expr {[$via getBottomLayer] eq $m6 || [$via getTopLayer] eq $m6}]
      } else {
        set touches [expr {[$sbox getTechLayer] eq $m6}]
      }
      if {$touches} {
        lappend supply [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}

# Count nets and free tracks at cuts across the slice
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 100}]
set fullest {}
set step [expr {round($cut_step * $dbu)}]
for {set x [expr {[$slice xMin] + $step / 2}]} {$x < [$slice xMax]} {incr x $step} {
  set nets {}
  foreach span $spans {
    lassign $span name left right
    if {$left <= $x && $right >= $x} {
      dict set nets $name 1
    }
  }
  set crossing [lmap box $supply {
    lassign $box left right
    if {$left <= $x && $right >= $x} {set box} else continue
  }]
  set blocked 0
  foreach y $tracks {
    foreach box $crossing {
      lassign $box - - bottom top
      if {$y > $bottom - $pitch / 2 && $y < $top + $pitch / 2} {
        incr blocked
        break
      }
    }
  }
  set free [expr {[llength $tracks] - $blocked}]
  set used [dict size $nets]
  set percent [expr {100.0 * $used / $free}]
  puts [format "  x %8.3f um: %4d nets on M6, %4d free of %4d tracks (%d in supply stacks), %.1f%%" \
    [expr {$x / double($dbu)}] $used $free [llength $tracks] $blocked $percent]
  if {![llength $fullest] || $percent > [lindex $fullest 0]} {
    set fullest [list $percent $used $free [expr {$x / double($dbu)}]]
  }
}
lassign $fullest percent used free x
set verdict [expr {$percent <= $share ? "PASS" : "FAIL"}]
puts [format "M6_TRACKS %s: %d nets on M6 against %d free tracks at x %.3f um over u_slice1, %.1f%% (limit %s%%)" \
  $verdict $used $free $x $percent $share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
