# M6 use by gcell column and row of the top's global route

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0}]
set column_step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 10.0}]

proc fail {message} {
  puts "M6_COLUMNS FAIL: $message"
  exit 1
}

# Read a database, or a DEF with the kit's technology
if {![info exists ::env(ODB)]} {
  fail "no database given (ODB)"
}
if {[string match *.def $::env(ODB)]} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_def $::env(ODB)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
if {$m6 eq "NULL"} {
  fail "the technology of $level has no layer M6"
}

# Take the gcell grid that the global router left in the database
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$level has no gcell grid, so it has not been routed globally"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if {$columns < 2 || $rows < 2} {
  fail "the gcell grid of $level is $columns by $rows"
}
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
puts [format "m6_columns: %s, %d columns by %d rows of gcells, %.3f um wide, M6 pitch %.3f um" \
  $level $columns $rows [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
  [expr {[$m6 getPitch] / double($dbu)}]]

# Read M6 capacity and usage by gcell. The router stores each gcell's M6
# tracks as its capacity, and what it took away (blockages, adjustments)
# plus the wires as its usage.
set capacity_total 0
for {set y 0} {$y < $rows} {incr y} {
  for {set x 0} {$x < $columns} {incr x} {
    set capacity($x,$y) [expr {int([$grid getCapacity $m6 $x $y])}]
    set usage($x,$y) [expr {int([$grid getUsage $m6 $x $y])}]
    incr capacity_total $capacity($x,$y)
  }
}
if {$capacity_total == 0} {
  fail "the gcell grid of $level holds no M6 capacity, so no global route has filled it"
}

# Count the wires of each gcell edge from the stored guides, one per net
proc column_of {coordinate} {
  expr {max(0, min([lsearch -integer -sorted -bisect $::grid_x $coordinate], $::columns - 1))}
}
proc row_of {coordinate} {
  expr {max(0, min([lsearch -integer -sorted -bisect $::grid_y $coordinate], $::rows - 1))}
}
array set wires {}
set guide_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set edges {}
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} continue
    incr guide_count
    set box [$guide getBox]
    set first [column_of [$box xMin]]
    set last [column_of [expr {[$box xMax] - 1}]]
    for {set y [row_of [$box yMin]]} {$y <= [row_of [expr {[$box yMax] - 1}]]} {incr y} {
      for {set x $first} {$x < $last} {incr x} {
        dict set edges $x,$y 1
      }
    }
  }
  foreach edge [dict keys $edges] {
    incr wires($edge)
  }
}
if {$guide_count == 0} {
  fail "$level keeps no M6 guides, so its wires cannot be told from its blockages"
}
puts "m6_columns: $guide_count M6 guides on [array size wires] gcell edges"

# Split usage into blockage and wires. A guide over a gcell whose usage is
# lower means the guides and the grid come from different routes.
set mismatched 0
for {set y 0} {$y < $rows} {incr y} {
  for {set x 0} {$x < $columns} {incr x} {
    if {![info exists wires($x,$y)]} {
      set wires($x,$y) 0
    }
    set blocked($x,$y) [expr {$usage($x,$y) - $wires($x,$y)}]
    if {$blocked($x,$y) < 0} {
      incr mismatched
    }
  }
}
if {$mismatched} {
  fail "$mismatched gcells hold more guided wires than the grid's usage, so the guides belong to another route"
}

# Name each gcell's region by its centre: a partition, the strips south and
# north of the partitions, or the channels
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {![llength $partitions]} {
  fail "$level has no partition instances"
}
set partitions [lsort -integer -index 1 $partitions]
set south_edge [tcl::mathfunc::min {*}[lmap partition $partitions {lindex $partition 3}]]
set north_edge [tcl::mathfunc::max {*}[lmap partition $partitions {lindex $partition 4}]]
proc centre {list index} {
  expr {([lindex $list $index] + [lindex $list $index+1]) / 2}
}
set regions [concat [lmap partition $partitions {lindex $partition 0}] {channels {south strip} {north strip}}]
for {set y 0} {$y < $rows} {incr y} {
  set centre_y [centre $grid_y $y]
  for {set x 0} {$x < $columns} {incr x} {
    set centre_x [centre $grid_x $x]
    if {$centre_y < $south_edge} {
      set region($x,$y) "south strip"
    } elseif {$centre_y > $north_edge} {
      set region($x,$y) "north strip"
    } else {
      set region($x,$y) channels
      foreach partition $partitions {
        lassign $partition name left right bottom top
        if {$centre_x >= $left && $centre_x < $right && $centre_y >= $bottom && $centre_y < $top} {
          set region($x,$y) $name
          break
        }
      }
    }
  }
}

# Sum tracks, routable capacity, wires and overflow by region
foreach name $regions {
  foreach key {gcells tracks routable wires overflow over walls} {
    set total($name,$key) 0
  }
  set routable_counts($name) {}
}
set overflow_total 0
set over_total 0
for {set y 0} {$y < $rows} {incr y} {
  for {set x 0} {$x < $columns} {incr x} {
    set name $region($x,$y)
    set routable [expr {$capacity($x,$y) - $blocked($x,$y)}]
    set overflow [expr {max(0, $usage($x,$y) - $capacity($x,$y))}]
    incr total($name,gcells)
    incr total($name,tracks) $capacity($x,$y)
    incr total($name,routable) $routable
    incr total($name,wires) $wires($x,$y)
    incr total($name,overflow) $overflow
    incr overflow_total $overflow
    if {$overflow} {
      incr total($name,over)
      incr over_total
    }
    if {$routable <= 0} {
      incr total($name,walls)
    }
    dict incr routable_counts($name) $routable
  }
}
puts "m6_columns: M6 per gcell by region (routable is what the router may use after its blockages and adjustments, and the most common value is given too)"
puts [format "  %-12s %7s %7s %9s %7s %6s %9s %7s %6s" region gcells tracks routable common wires overflow "over" "no room"]
foreach name $regions {
  set gcells $total($name,gcells)
  if {!$gcells} continue
  set common [lindex [lsort -integer -stride 2 -index 1 -decreasing $routable_counts($name)] 0]
  puts [format "  %-12s %7d %7.2f %9.2f %7d %6.2f %9d %7d %6d" $name $gcells \
    [expr {$total($name,tracks) / double($gcells)}] [expr {$total($name,routable) / double($gcells)}] $common \
    [expr {$total($name,wires) / double($gcells)}] $total($name,overflow) $total($name,over) $total($name,walls)]
}

# Report columns in steps across the die, over the whole height: wires that
# cross each gcell column, the routable tracks there, and the overflow
proc region_at_x {x} {
  foreach partition $::partitions {
    lassign $partition name left right
    if {$x >= $left && $x < $right} {
      return $name
    }
  }
  return channel
}
set step [expr {round($column_step * $dbu)}]
puts [format "m6_columns: M6 by column in %.1f um steps, per column over the die's height" $column_step]
puts [format "  %-19s %-9s %8s %9s %9s %8s" "x (um)" over wires routable overflow strips]
set worst_column {0 0 0}
set start 0
while {$start < $columns} {
  set left [lindex $grid_x $start]
  set stop $start
  while {$stop < $columns && [lindex $grid_x $stop] < $left + $step} {
    incr stop
  }
  set wire_sum 0
  set routable_sum 0
  set overflow_sum 0
  set strip_sum 0
  for {set x $start} {$x < $stop} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set overflow [expr {max(0, $usage($x,$y) - $capacity($x,$y))}]
      incr wire_sum $wires($x,$y)
      incr routable_sum [expr {$capacity($x,$y) - $blocked($x,$y)}]
      incr overflow_sum $overflow
      if {[string match *strip $region($x,$y)]} {
        incr strip_sum $overflow
      }
    }
  }
  set width [expr {$stop - $start}]
  set right [lindex $grid_x $stop]
  puts [format "  %8.2f to %8.2f %-9s %8.1f %9.1f %9d %8d" [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [region_at_x [expr {($left + $right) / 2}]] [expr {$wire_sum / double($width)}] \
    [expr {$routable_sum / double($width)}] $overflow_sum $strip_sum]
  if {$overflow_sum > [lindex $worst_column 0]} {
    set worst_column [list $overflow_sum $left $right]
  }
  set start $stop
}

# Report every gcell row across the die
puts "m6_columns: M6 by gcell row, per gcell across the die"
puts [format "  %-19s %8s %9s %9s %8s %10s" "y (um)" wires routable overflow "no room" partitions]
set worst_row {0 0 0}
for {set y 0} {$y < $rows} {incr y} {
  set wire_sum 0
  set routable_sum 0
  set overflow_sum 0
  set walls 0
  set over_partitions 0
  for {set x 0} {$x < $columns} {incr x} {
    set routable [expr {$capacity($x,$y) - $blocked($x,$y)}]
    set overflow [expr {max(0, $usage($x,$y) - $capacity($x,$y))}]
    incr wire_sum $wires($x,$y)
    incr routable_sum $routable
    incr overflow_sum $overflow
    if {$routable <= 0} {
      incr walls
    }
    if {$region($x,$y) ni {channels {south strip} {north strip}}} {
      incr over_partitions $overflow
    }
  }
  set bottom [lindex $grid_y $y]
  set top [lindex $grid_y $y+1]
  puts [format "  %8.2f to %8.2f %8.2f %9.2f %9d %8d %10d" [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] \
    [expr {$wire_sum / double($columns)}] [expr {$routable_sum / double($columns)}] $overflow_sum $walls $over_partitions]
  if {$overflow_sum > [lindex $worst_row 0]} {
    set worst_row [list $overflow_sum $bottom $top]
  }
}

# Judge the total against the limit
set verdict [expr {$overflow_total <= $limit ? "PASS" : "FAIL"}]
set summary [format "M6_COLUMNS %s: %s M6 overflow %d in %d gcells (limit %s)" $verdict $level $overflow_total $over_total $limit]
if {$overflow_total} {
  lassign $worst_column column_overflow left right
  lassign $worst_row row_overflow bottom top
  append summary [format ", most in x %.2f to %.2f um (%d) and in y %.2f to %.2f um (%d)" \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $column_overflow \
    [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $row_overflow]
}
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
