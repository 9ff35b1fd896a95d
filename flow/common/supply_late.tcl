# Supply bands added after routing

# The slice's drop peaked at 1.20% on VDD and 1.11% on VSS against 1%, at
# eight rail points in group 2's upper channel halfway between the bands
# at 96.88 and 118.48 um (runs/r32). A band at 107.68 um halves that span.
# Its pads are pins on M5 straps that the grid already draws, so the band
# is added on the routed database and changes no wire. The top puts an M8
# pair over it and stacks onto its pads like any other band.
set ::supply_late_bands {imem_slice {107.68}}

# Make pads on the M5 straps of each net in the given bands (y centres in
# the top's coordinates). Band numbers continue after the regular bands,
# so that the runs keep shifting from band to band.
proc add_late_supply_pads {block design} {
  if {![dict exists $::supply_late_bands $design]} {
    return 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set die [$block getDieArea]
  if {[dict get $::partition_anchor $design] eq "south"} {
    set origin $::south_strip_top
  } else {
    set origin [expr {$::north_strip_bottom - [$die dy] / double($dbu)}]
  }
  set first_band [llength $::supply_band_centres]
  if {[dict exists $::supply_band_extra $design]} {
    incr first_band [llength [dict get $::supply_band_extra $design]]
  }

  set total 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "late supply pads: $design has no $net_name pin"
    }
    set pads 0
    set core_x [[$block getCoreArea] xMin]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m5 || [$box isVia]} continue
        if {[$box getDY] < [$box getDX]} continue
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_x) / $dbu}]
        set pair [expr {int(floor(($x - $::supply_strap_offset + 1.0) / $::supply_strap_pitch))}]
        set band $first_band
        foreach centre [dict get $::supply_late_bands $design] {
          set phase [expr {($pair + $::supply_pad_shift * $band) % $::supply_pad_period}]
          incr band
          if {$design ni $::supply_full_bands && $phase >= $::supply_pad_run} continue
          set y0 [expr {max(round(($centre - $origin - $::supply_band_height / 2.0) * $dbu), [$box yMin])}]
          set y1 [expr {min(round(($centre - $origin + $::supply_band_height / 2.0) * $dbu), [$box yMax])}]
          if {$y1 <= $y0} continue
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m5 [$box xMin] $y0 [$box xMax] $y1
          $pin setPlacementStatus FIRM
          incr pads
        }
      }
    }
    puts "late supply pads: $net_name has $pads more pads on M5"
    if {$pads == 0} {
      error "late supply pads: no pad was made for $net_name"
    }
    incr total $pads
  }
  return $total
}
