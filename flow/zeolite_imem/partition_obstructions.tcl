# Partition M5 obstructions

# The partitions route M5 inside, but their views carry no M5 obstruction,
# because the global router halves the M6 capacity over every macro
# obstruction on M5. A routing obstruction of the top does not count for
# that, so the top blocks M5 over each partition here and leaves an opening
# at each of the partition's M5 pins. The openings keep the pins in reach of
# the detailed router and of the via stacks that pdn.tcl drops onto the
# supply pads.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M5]
set min_width [$layer getWidth]
set min_spacing [$layer getSpacing]

# Cover a box with rectangles that leave out the holes, row by row, and
# merge rows that come out the same
proc obstruction_rects {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  foreach hole $holes {
    lappend cuts [lindex $hole 1] [lindex $hole 3]
  }
  set cuts [lsort -integer -unique $cuts]

  set rows {}
  foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $bottom && $hy1 >= $top} {
        lappend spans [list $hx0 $hx1]
      }
    }
    set free {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span hx0 hx1
      if {$hx0 > $x} {
        lappend free [list $x $hx0]
      }
      set x [expr {max($x, $hx1)}]
    }
    if {$x < $x1} {
      lappend free [list $x $x1]
    }
    set last [lindex $rows end]
    if {[llength $rows] && [lindex $last 1] == $bottom && [lindex $last 2] eq $free} {
      lset rows end 1 $top
    } else {
      lappend rows [list $bottom $top $free]
    }
  }

  set rects {}
  foreach row $rows {
    lassign $row bottom top free
    foreach span $free {
      lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $top]
    }
  }
  return $rects
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed [$inst getOrient], and its obstructions are drawn for R0 only"
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign [$inst getOrigin] origin_x origin_y

  # Open each pin by the spacing that a shape as wide as the partition
  # needs, since most of the obstruction is that wide
  set clearance [$layer getSpacing [$box getDX] [$box getDY]]
  set pins {}
  set pads 0
  set holes {}
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        set pin [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
          [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
        lassign $pin x0 y0 x1 y1
        lappend holes [list \
          [expr {max($x0 - $clearance, [$box xMin])}] [expr {max($y0 - $clearance, [$box yMin])}] \
          [expr {min($x1 + $clearance, [$box xMax])}] [expr {min($y1 + $clearance, [$box yMax])}]]
        if {$signal} {
          lappend pins $pin
        } else {
          incr pads
        }
      }
    }
  }
  set rects [obstruction_rects $outline $holes]

  # Close the tracks beside each signal pin inside its opening with strips
  # of minimum width at minimum spacing. The partition has its own wires on
  # those tracks next to its edge, and a strip is narrow enough to need no
  # more than the minimum spacing from the pin.
  set strips {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    if {$y1 - $y0 >= $x1 - $x0} {
      set hy0 [expr {max($y0 - $clearance, [$box yMin])}]
      set hy1 [expr {min($y1 + $clearance, [$box yMax])}]
      set west [expr {$x0 - $min_spacing}]
      set east [expr {$x1 + $min_spacing}]
      lappend strips [list [expr {$west - $min_width}] $hy0 $west $hy1] \
        [list $east $hy0 [expr {$east + $min_width}] $hy1]
    } else {
      set hx0 [expr {max($x0 - $clearance, [$box xMin])}]
      set hx1 [expr {min($x1 + $clearance, [$box xMax])}]
      set south [expr {$y0 - $min_spacing}]
      set north [expr {$y1 + $min_spacing}]
      lappend strips [list $hx0 [expr {$south - $min_width}] $hx1 $south] \
        [list $hx0 $north $hx1 [expr {$north + $min_width}]]
    }
  }

  # Drop strips outside the partition or too near another pin, and repeats.
  # The pins are looked up in columns 1 um wide.
  set column [$block getDbUnitsPerMicron]
  set buckets {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    for {set bucket [expr {$x0 / $column}]} {$bucket <= $x1 / $column} {incr bucket} {
      dict lappend buckets $bucket $pin
    }
  }
  set kept {}
  foreach strip [lsort -unique $strips] {
    lassign $strip x0 y0 x1 y1
    if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
    set clear 1
    set first [expr {($x0 - $min_spacing) / $column}]
    set last [expr {($x1 + $min_spacing) / $column}]
    for {set bucket $first} {$bucket <= $last} {incr bucket} {
      if {![dict exists $buckets $bucket]} continue
      foreach pin [dict get $buckets $bucket] {
        lassign $pin px0 py0 px1 py1
        if {$x0 < $px1 + $min_spacing && $px0 - $min_spacing < $x1
            && $y0 < $py1 + $min_spacing && $py0 - $min_spacing < $y1} {
          set clear 0
        }
      }
    }
    if {$clear} {
      lappend kept $strip
    }
  }

  foreach rect [concat $rects $kept] {
    odb::dbObstruction_create $block $layer {*}$rect
  }
  puts [format "partition obstructions: %-9s %s in %d rectangles and %d strips, open at %d pins and %d supply pads" \
    [$inst getName] [$layer getName] [llength $rects] [llength $kept] [llength $pins] $pads]
}
