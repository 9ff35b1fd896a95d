# Nets through the mouth of each slice channel

# Count, for each group channel below and above the band, the nets with a
# pin in the channel (macro pins on its edges included) and a pin on the
# band's side of the channel's mouth. These nets must cross the band edge
# inside the channel, on M2-M5, or over a macro on M5.
# Usage: ODB=FILE openroad -no_init -exit scripts/channel_cuts.tcl

read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow imem_slice geometry.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [band_span] band_low band_high
if {[llength [$block getInsts]] == 0} {
  error "channel_cuts: no instances in $::env(ODB)"
}

# Return the centre of a pin in um
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Collect each signal net's pin places
set mouths {}
foreach bank {0 1 2} {
  set x0 [expr {[group_west $bank] + $::sram_width - 0.1}]
  set x1 [expr {$x0 + [lindex $::group_channels $bank] + 0.2}]
  dict set mouths "channel$bank low" [list $x0 $x1 low]
  dict set mouths "channel$bank high" [list $x0 $x1 high]
}
set counts [dict create]
dict for {name mouth} $mouths {
  dict set counts $name 0
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [pin_centre $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $places] < 2} continue
  incr nets
  dict for {name mouth} $mouths {
    lassign $mouth x0 x1 side
    set inside 0
    set beyond 0
    foreach place $places {
      lassign $place x y
      if {$side eq "low"} {
        if {$y < $band_low && $x >= $x0 && $x <= $x1} { set inside 1 } elseif {$y >= $band_low} { set beyond 1 }
      } else {
        if {$y > $band_high && $x >= $x0 && $x <= $x1} { set inside 1 } elseif {$y <= $band_high} { set beyond 1 }
      }
    }
    if {$inside && $beyond} {
      dict incr counts $name
    }
  }
}

# Report each mouth against its tracks on M3 and M5
puts "channel_cuts: $nets signal nets read"
dict for {name mouth} $mouths {
  lassign $mouth x0 x1 side
  set width [expr {$x1 - $x0 - 0.2}]
  set tracks [expr {int($width / 0.036) + int($width / 0.048)}]
  puts [format "channel_cuts: %-14s %5d nets through a %.3f um mouth (%d M3 and M5 tracks)" $name [dict get $counts $name] $width $tracks]
}
