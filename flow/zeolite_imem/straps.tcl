# Top M5 strap spans

source [file join [file dirname [info script]] ../common/supply.tcl]

# Return one {west east centre} span (um) per partition. The partitions'
# strap pitch is not a divisor of their spacing, so the top cannot follow
# every partition with one pattern. Each span runs from the middle of the
# channel west of a partition to the middle of the channel east of it, and
# centre is the centre of that partition's first VSS strap.
proc strap_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # find the first VSS strap of every partition
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pads {}
    foreach mpin [[$master findMTerm VSS] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pads [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {![llength $pads]} {
      error "[$inst getName] has no VSS pads"
    }
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [expr {[$box xMin] + [tcl::mathfunc::min {*}$pads]}]]
  }
  set partitions [lsort -integer -index 0 $partitions]

  # split the core at the channel middles
  set spans {}
  set west [$core xMin]
  foreach partition $partitions next [lrange $partitions 1 end] {
    lassign $partition x0 x1 centre
    if {$next eq ""} {
      set east [$core xMax]
    } else {
      set east [expr {($x1 + [lindex $next 0]) / 2}]
    }
    lappend spans [list [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$centre / double($dbu)}]]
    set west $east
  }
  return $spans
}

# Return the span that holds x
proc strap_span_at {spans x} {
  foreach span $spans {
    if {$x < [lindex $span 1]} {
      return $span
    }
  }
  return [lindex $spans end]
}
