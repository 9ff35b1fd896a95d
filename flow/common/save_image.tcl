# Placed picture as SVG

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scale 4.0
set width [expr {[$die dx] / $dbu * $scale}]
set height [expr {[$die dy] / $dbu * $scale}]

# Map a box to an SVG rectangle, north up
proc rect {box colour} {
  global dbu scale height
  set x [expr {[$box xMin] / $dbu * $scale}]
  set y [expr {$height - [$box yMax] / $dbu * $scale}]
  set w [expr {max(([$box xMax] - [$box xMin]) / $dbu * $scale, 0.5)}]
  set h [expr {max(([$box yMax] - [$box yMin]) / $dbu * $scale, 0.5)}]
  return [format {<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s"/>} $x $y $w $h $colour]
}

set svg [open $::env(SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} [expr {round($width)}] [expr {round($height)}]]
puts $svg [format {<rect x="0" y="0" width="%.2f" height="%.2f" fill="#f4f4f4" stroke="black"/>} $width $height]

# Macros grey, flops dark blue, taps green, other cells light blue
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set colour "#9a9a9a"
  } elseif {[string match TAPCELL* $name]} {
    set colour "#3a9a3a"
  } elseif {[$master isSequential]} {
    set colour "#1f3a93"
  } else {
    set colour "#6fa8dc"
  }
  puts $svg [rect [$inst getBBox] $colour]
}

# Pins red
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $svg [rect [$pin getBBox] "#d0302f"]
  }
}
puts $svg "</svg>"
close $svg
puts "image: $::env(SVG)"
