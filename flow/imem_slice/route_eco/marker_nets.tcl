# Marker nets of the routed slice

# The detailed route of runs/r32 ended with three markers on two nets, on
# M4 at the channel edges of lane 0's lower macros. One (net938) runs from
# an inverter in a channel over the macro's corner to a port buffer in the
# band's first row. Routing the two nets again from scratch, unchanged,
# left six markers. Here the channel cell of such a net moves into the
# band beside its other cell, and every marker net is routed again. On
# runs/r35 net938 then routed clean, while net10235, whose cells both
# stand in the band, went down the channel beside lane 0's bank 1 and
# shorted to the macro's supply pin (three markers where its old wire had
# one). Keeping its old wire instead was not routed to its end.
proc eco_edit {block} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} {
    error "marker nets: no detailed route report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file

  # Collect the signal nets that the markers name
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets $name $net
  }
  puts "marker nets: [dict size $nets] signal nets named in $report"

  # Find the band between the macro rows
  set dbu [$block getDbUnitsPerMicron]
  set band_bottom 0
  set band_top [[$block getDieArea] yMax]
  set mid [expr {$band_top / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $mid} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }

  dict for {name net} $nets {
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] != 2} continue
    set inside {}
    set outside {}
    foreach cell $cells {
      set y [lindex [$cell getLocation] 1]
      if {$y >= $band_bottom && $y < $band_top} {
        lappend inside $cell
      } else {
        lappend outside $cell
      }
    }
    if {[llength $inside] != 1 || [llength $outside] != 1} continue

    # Put the channel cell in the band beside the band cell
    set cell [lindex $outside 0]
    set anchor [lindex $inside 0]
    lassign [$anchor getLocation] x y
    set old [$cell getLocation]
    $cell setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    lappend ::eco_moved $cell
    foreach iterm [$cell getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        dict set nets [$other getName] $other
      }
    }
    puts [format "marker nets: %s of %s moved from (%.2f, %.2f) to beside %s at (%.2f, %.2f) um" [$cell getName] $name \
      [expr {[lindex $old 0] / double($dbu)}] [expr {[lindex $old 1] / double($dbu)}] [$anchor getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return [dict values $nets]
}
