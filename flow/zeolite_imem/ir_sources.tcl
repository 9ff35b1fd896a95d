# IR source points for sign-off

# Write the [power] sources of signoff/zeolite_imem.toml to OUT: every crossing of
# the top's M9 straps with the chip grid above, which runs east and west at
# a pitch of 20 um, first line at y 10 um.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]
set pitch 20.0
set first 10.0

set out [open $::env(OUT) w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centres [lsort -real -unique $centres]
  if {![llength $centres]} {
    error "ir sources: $name has no M9 strap"
  }
  set points {}
  foreach x $centres {
    for {set y $first} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.1f]} $x $y]
    }
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "ir sources: $name, [llength $centres] M9 straps, [llength $points] points"
}
close $out
