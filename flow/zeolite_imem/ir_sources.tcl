# IR source points for sign-off

# The chip grid above the block runs east and west at a pitch of 20 um, its
# first line at y 10 um. Each of its lines that lies inside the die meets
# every M9 strap of the top there.
set grid_pitch 20.0
set grid_first 10.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set faults {}

# list the grid lines inside the die
set rows {}
for {set y $grid_first} {$y < $die_top} {set y [expr {$y + $grid_pitch}]} {
  lappend rows $y
}

foreach name {VDD VSS} {
  # collect the net's vertical M9 straps, one extent a centre
  set extents {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDY] < [$box getDX]} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set low [$box yMin]
      set high [$box yMax]
      if {[dict exists $extents $centre]} {
        lassign [dict get $extents $centre] other_low other_high
        set low [expr {min($low, $other_low)}]
        set high [expr {max($high, $other_high)}]
      }
      dict set extents $centre [list $low $high]
    }
  }
  set centres [lsort -integer [dict keys $extents]]
  if {[llength $centres] < 2} {
    lappend faults "$name has [llength $centres] M9 straps"
    continue
  }

  # check that the straps repeat at one pitch from the west edge to the east edge
  set gaps {}
  foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
    dict incr gaps [expr {$east - $west}]
  }
  set pitch [lindex [lsort -integer -stride 2 -index 1 -decreasing $gaps] 0]
  foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
    if {$east - $west != $pitch} {
      lappend faults [format "%s straps at x %.3f and %.3f um are %.3f um apart, not %.3f um" \
        $name [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
        [expr {($east - $west) / double($dbu)}] [expr {$pitch / double($dbu)}]]
    }
  }
  set first [expr {[lindex $centres 0] / double($dbu)}]
  set last [expr {[lindex $centres end] / double($dbu)}]
  set pitch_um [expr {$pitch / double($dbu)}]
  if {$first - $die_west > $pitch_um || $die_east - $last > $pitch_um} {
    lappend faults [format "%s straps run from x %.3f to %.3f um, more than a pitch (%.3f um) inside the die's %.3f to %.3f um" \
      $name $first $last $pitch_um $die_west $die_east]
  }

  # place a source on every strap at every grid line
  set points {}
  foreach centre $centres {
    lassign [dict get $extents $centre] low high
    foreach y $rows {
      if {$y * $dbu < $low || $y * $dbu > $high} {
        lappend faults [format "%s strap at x %.3f um ends short of the grid line at y %.1f um" \
          $name [expr {$centre / double($dbu)}] $y]
        continue
      }
      lappend points [format {["M9", %.3f, %.1f]} [expr {$centre / double($dbu)}] $y]
    }
  }
  dict set sources $name $points
  puts [format "ir sources: %s, %d M9 straps from x %.3f to %.3f um at %.3f um, %d points" \
    $name [llength $centres] $first $last $pitch_um [llength $points]]
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "IR_SOURCES FAIL: $fault"
  }
  exit 1
}

# write the fragment that both sign-off configurations of the top include
set out [open $::env(OUT) w]
puts $out "# IR sources of zeolite_imem: every crossing of the top's M9 straps with"
puts $out "# the chip grid above, written from the top's final database by"
puts $out "# flow/zeolite_imem/ir_sources.tcl (make ir-sources-zeolite_imem)."
puts $out [format "# Die %.3f x %.3f um, grid lines at y %.1f to %.1f um." \
  $die_east $die_top [lindex $rows 0] [lindex $rows end]]
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \[\n  [join [dict get $sources $name] ",\n  "],\n\]"
}
close $out
puts "ir sources: wrote $::env(OUT)"
