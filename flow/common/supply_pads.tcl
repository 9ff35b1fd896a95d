# Supply pads in the via-stack bands

source [file join [file dirname [info script]] supply.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]

# Partition origin in the top, from the strip it stands on
if {[dict get $::partition_anchor $::env(DESIGN_NAME)] eq "south"} {
  set origin $::south_strip_top
} else {
  set origin [expr {$::north_strip_bottom - [$die dy] / double($dbu)}]
}

# Bands of this partition
set band_centres $::supply_band_centres
if {[dict exists $::supply_band_extra $::env(DESIGN_NAME)]} {
  lappend band_centres {*}[dict get $::supply_band_extra $::env(DESIGN_NAME)]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # Cut each M5 strap of the net at every band, on the band's runs of pairs
  set pads 0
  set core_x [[$block getCoreArea] xMin]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m5 || [$box isVia]} continue
      if {[$box getDY] < [$box getDX]} continue
      set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_x) / $dbu}]
      set pair [expr {int(floor(($x - $::supply_strap_offset + 1.0) / $::supply_strap_pitch))}]
      set band 0
      foreach centre $band_centres {
        set phase [expr {($pair + $::supply_pad_shift * $band) % $::supply_pad_period}]
        incr band
        if {$::env(DESIGN_NAME) ni $::supply_full_bands && $phase >= $::supply_pad_run} continue
        set y0 [expr {round(($centre - $origin - $::supply_band_height / 2.0) * $dbu)}]
        set y1 [expr {round(($centre - $origin + $::supply_band_height / 2.0) * $dbu)}]
        set y0 [expr {max($y0, [$box yMin])}]
        set y1 [expr {min($y1, [$box yMax])}]
        if {$y1 <= $y0} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m5 [$box xMin] $y0 [$box xMax] $y1
        $pin setPlacementStatus FIRM
        incr pads
      }
    }
  }
  puts "supply pads: $net_name has $pads pads on M5"
  if {$pads == 0} {
    error "no M5 supply pad was made for $net_name"
  }
}
