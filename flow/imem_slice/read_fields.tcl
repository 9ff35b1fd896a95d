# Read cones beside their pin fields

source [file join [file dirname [info script]] geometry.tcl]

# Move the read registers and parity trees that global placement puts in
# the band under a macro, past its read-pin field's corner, into the
# channel's mouth beside the field, by point reflection through the corner.
# Their read wires otherwise run up along the macro's edge and turn the
# corner, where the detailed router left most of its markers (runs/r27).
proc move_read_cones {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [band_span] band_low band_high
  # Cells stay this far from the macro's edge and from the channel's middle
  set margin 0.5
  set moved 0
  set fields 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set mx0 [expr {[$box xMin] / double($dbu)}]
    set mx1 [expr {[$box xMax] / double($dbu)}]
    set my0 [expr {[$box yMin] / double($dbu)}]
    set my1 [expr {[$box yMax] / double($dbu)}]
    set read_nets {}
    set py0 1e9
    set py1 -1e9
    set px 0.0
    foreach iterm [$macro getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
      set pin [$iterm getBBox]
      set px [expr {[$pin xMin] / double($dbu)}]
      set py0 [expr {min($py0, [$pin yMin] / double($dbu))}]
      set py1 [expr {max($py1, [$pin yMax] / double($dbu))}]
      if {[$iterm getNet] ne "NULL"} {
        lappend read_nets [list [$iterm getNet] $iterm]
      }
    }
    if {![llength $read_nets]} continue
    # Side of the field: the channel lies west of a field on the macro's
    # west edge, east of one on its east edge
    if {$px - $mx0 < 1.0} {
      set edge $mx0
      set dir -1
    } else {
      set edge $mx1
      set dir 1
    }
    # Channel of the macro's group: half its width is the field's
    set half 0.0
    foreach bank {0 1 2} {
      set c0 [expr {[group_west $bank] + $::sram_width}]
      set c1 [expr {$c0 + [lindex $::group_channels $bank]}]
      if {abs($c0 - $edge) < 1.0 || abs($c1 - $edge) < 1.0} {
        set half [expr {($c1 - $c0) / 2.0}]
      }
    }
    if {$half <= 0.0} {
      error "read fields: [$macro getName] does not face a channel"
    }
    # Corner of the field at the band, and the direction away from it
    if {$my1 <= $band_low + 0.5} {
      set corner $my1
      set ydir -1
      set far $py0
    } else {
      set corner $my0
      set ydir 1
      set far $py1
    }
    set depth [expr {abs($corner - $far)}]
    incr fields
    # Loads of the read pins, and the parity gates behind them up to the
    # first gate that is not an XOR
    set loads {}
    set seen [dict create]
    foreach pair $read_nets {
      lassign $pair net driver
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set inst [$iterm getInst]
        if {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend loads $inst
        }
      }
    }
    set frontier $loads
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
      set next {}
      foreach inst $frontier {
        if {![string match X*OR2* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach iterm [[$output getNet] getITerms] {
            set gate [$iterm getInst]
            if {[dict exists $seen [$gate getName]] || ![string match X*OR2* [[$gate getMaster] getName]]} continue
            dict set seen [$gate getName] 1
            lappend loads $gate
            lappend next $gate
          }
        }
      }
      set frontier $next
    }
    foreach inst $loads {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set ibox [$inst getBBox]
      set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2.0 / $dbu}]
      set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2.0 / $dbu}]
      # Distance into the channel, and into the band past the corner
      set a [expr {($cx - $edge) * $dir}]
      set b [expr {($cy - $corner) * $ydir * -1}]
      if {$a >= $margin || $b <= 0.0} continue
      set a [expr {min(max(-$a, $margin), $half - $margin)}]
      set b [expr {min($b, $depth)}]
      set nx [expr {$edge + $dir * $a}]
      set ny [expr {$corner + $ydir * $b}]
      set w [expr {([$ibox xMax] - [$ibox xMin]) / 2.0 / $dbu}]
      set h [expr {([$ibox yMax] - [$ibox yMin]) / 2.0 / $dbu}]
      $inst setLocation [expr {round(($nx - $w) * $dbu)}] [expr {round(($ny - $h) * $dbu)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$fields == 0} {
    error "read fields: no SRAM read pins found"
  }
  puts "read fields: $moved cells that read $fields pin fields moved from the band into their channel's mouth"
}

