# Pin track helpers

source [file join [file dirname [info script]] supply.tcl]

# Return the pin tracks along an edge between lo and hi (um), clear of the
# M5 supply straps on the north and south edges
proc edge_tracks {edge lo hi} {
  set offset 0.012
  set pitch 0.048
  set tracks {}
  set first [expr {int(ceil(($lo - $offset) / $pitch))}]
  set last [expr {int(floor(($hi - $offset) / $pitch))}]
  for {set k $first} {$k <= $last} {incr k} {
    set position [expr {$offset + $k * $pitch}]
    if {$edge in {north south} && [under_strap $position]} continue
    lappend tracks [format %.3f $position]
  }
  return $tracks
}

# The first strap of a pair is centred on the offset from the core origin
proc under_strap {x} {
  set block [ord::get_db_block]
  set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  set phase [expr {fmod($x - $core_x - $::supply_strap_offset + 10 * $::supply_strap_pitch, $::supply_strap_pitch)}]
  set start [expr {-$::supply_strap_width / 2.0 - 0.036}]
  set end [expr {2 * $::supply_strap_width + $::supply_strap_spacing + 0.036}]
  return [expr {$phase <= $end || $phase - $::supply_strap_pitch >= $start}]
}

# Place the named pins on an edge at the given track positions
proc place_edge_pins {edge names positions} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set xmax [expr {[$die xMax] / double($dbu)}]
  set ymax [expr {[$die yMax] / double($dbu)}]
  if {[llength $positions] < [llength $names]} {
    error "$edge edge: [llength $names] pins but only [llength $positions] tracks"
  }
  foreach name $names position $positions {
    if {$name eq ""} break
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$ymax - 0.12}]] -pin_size {0.024 0.24} }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0.12] -pin_size {0.024 0.24} }
      west { place_pin -pin_name $name -layer M4 -location [list 0.12 $position] -pin_size {0.24 0.024} }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$xmax - 0.12}] $position] -pin_size {0.24 0.024} }
    }
  }
}

# Port names of a bus in bit order, or the scalar port itself
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    } elseif {$name eq $bus} {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    error "no port named $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Tracks for count pins at every step-th track, with pin number anchor at
# the track nearest centre
proc tracks_around {edge centre anchor count step lo hi} {
  set tracks [edge_tracks $edge $lo $hi]
  set middle 0
  foreach track $tracks {
    if {$track >= $centre} break
    incr middle
  }
  set first [expr {$middle - $anchor * $step}]
  if {$first < 0 || $first + ($count - 1) * $step >= [llength $tracks]} {
    error "$edge edge: $count pins at every ${step}th track do not fit around $centre"
  }
  set chosen {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chosen [lindex $tracks [expr {$first + $k * $step}]]
  }
  return $chosen
}
