# Clock balance against the partitions

source /opt/signoff/sdc.tcl
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set block $::block
set dbu $::dbu

# Return the earliest insertion delay (ps) of a partition's clock pin at
# the slow corner, from its view's min_clock_tree_path. A view written with
# ideal clocks has 0 there, and its arcs start at the registers.
proc view_insertion {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file rootname [file tail $file]] ne "${master}_slow"} continue
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "clock balance: no pin $pin in $file"
    }
    set text [string range $text $start [expr {$start + 2000}]]
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE]+)"\)} $text -> value]} {
      return $value
    }
    return 0.0
  }
  error "clock balance: no slow view of $master in SLOW_LIB_FILES"
}

# Return the arrival (ps) of a rising clock at a pin at the slow corner
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "clock balance: no clk arrival at $name"
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# Return the arrival (ps) of a partition's own registers
proc partition_arrival {name} {
  return [expr {[pin_arrival $name/clk] + [dict get $::insertions $name]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::insertions {}
foreach name $::partition_clock_pins {
  dict set ::insertions $name [view_insertion [[[$block findInst $name] getMaster] getName] clk]
}
puts [format "clock balance: top registers at %.1f ps on average" [mean_clock_arrival clk slow]]

# Hang every root of the registers' tree on one buffer ahead of the feeds,
# so that the delay chain below never holds a feed. The tree builder gives
# the clock gates' trees roots of their own.
set port_net [[$block findBTerm clk] getNet]
set roots {}
set location {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  lappend roots [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {$location eq ""} {
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
  }
}
if {![llength $roots]} {
  error "clock balance: no tree root on the clock port's net"
}
set root_count [llength $roots]
set head [insert_buffer -load_pins $roots -buffer_cell BUFx4_ASAP7_75t_L -location $location \
  -buffer_name register_clock_delay_0 -net_name register_clock_delay_net_0]

# Feed each partition's clock pin from the clock port, ahead of the
# registers' tree, through a BUFx24 of its own in the strip beside the pin,
# so that either side can then be delayed to meet the other
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set core [$block getCoreArea]
set feeds {}
foreach name $::partition_clock_pins {
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] > ([$core yMax] + [$core yMin]) / 2 ? [$core yMax] - 2000 : [$core yMin] + 2000}]
  set driver [odb::dbInst_create $block $master ${name}_clock_driver]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lappend feeds [list $name $x $y]
}

# buffer the long feed wires as the tree's own
estimate_parasitics -placement
repair_clock_nets -max_wire_length 200

# Move the last repeater ahead of each group of bypass leaves to the middle
# of its leaves. The wire repairs put these repeaters on the line from the
# tree's middle to the channels, and the legalizer moved them into the
# strips, about 136 um from their leaves, and the leaves behind wire8426
# came 42.6 ps after the mean at FF, against the ports' 44.4 ps.
set leaf_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^u_byp_[ab]\.q} [$inst getName]]} continue
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} continue
  set driver [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaves [expr {[dict exists $leaf_groups $driver] ? [dict get $leaf_groups $driver] : {}}]
  if {[$leaf getInst] ni $leaves} {
    dict lappend leaf_groups $driver [$leaf getInst]
  }
}
set moved 0
dict for {driver leaves} $leaf_groups {
  # Skip a driver whose loads are mostly not bypass leaves, and one whose
  # input net feeds other cells too. Moved beside its two leaves, wire8431
  # stretched the routed net of clkbuf_3_6_1 from 219 to 516 um, and its
  # leaves came about 30 ps later at FF.
  set loads [expr {[llength [[$driver getNet] getITerms]] - 1}]
  if {2 * [llength $leaves] <= $loads} continue
  set input [[[$driver getInst] findITerm A] getNet]
  if {[llength [$input getITerms]] > 2} continue

  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
  }
  set x [expr {$x / [llength $leaves]}]
  set y [expr {$y / [llength $leaves]}]
  set repeater [$driver getInst]
  lassign [$repeater getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) < 20 * $dbu} continue
  $repeater setLocation $x $y
  incr moved
  puts [format "clock balance: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside %d bypass leaves" \
    [$repeater getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $leaves]]
}
puts "clock balance: $moved bypass leaf repeaters moved"
estimate_parasitics -placement

# Delay the top's registers by a chain of buffers at the root of their
# tree. A buffer at every leaf was tried first: leaves of different sizes
# took different delays, and 14 rounds left 273 ps of hold between
# neighbours on a scan chain.
set latest [tcl::mathfunc::max {*}[lmap feed $feeds {partition_arrival [lindex $feed 0]}]]
set rounds 1
while {[mean_clock_arrival clk slow] < $latest - $::tolerance} {
  if {$rounds == 60} {
    error "clock balance: top registers still short of $latest ps after 60 root buffers"
  }
  set head [insert_buffer -load_pins [get_pins [get_full_name $head]/A] -buffer_cell BUFx4_ASAP7_75t_L \
    -location $location -buffer_name register_clock_delay_$rounds -net_name register_clock_delay_net_$rounds]
  incr rounds
  estimate_parasitics -placement
}
puts "clock balance: $root_count tree roots delayed by $rounds buffers"

# Pad every partition to the later of the registers and the latest
# partition, so that paths between partitions see little skew
set target [expr {max($latest, [mean_clock_arrival clk slow])}]
set added 0
foreach feed $feeds {
  lassign $feed name x y
  for {set count 0} {$count < 40} {incr count} {
    if {[partition_arrival $name] >= $target - $::tolerance} break
    insert_buffer -load_pins [get_pins ${name}_clock_driver/A] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_net_$count
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock balance: %-9s clock pin at %.1f ps, view insertion %.1f ps, target %.1f ps, %d delay buffers" \
    $name [pin_arrival $name/clk] [dict get $::insertions $name] $target $count]
}
global_connect

set inside [lmap feed $feeds {partition_arrival [lindex $feed 0]}]
puts [format "clock balance: %d root and %d feed buffers; top registers at %.1f ps, partitions' registers %.1f to %.1f ps" \
  $rounds $added [mean_clock_arrival clk slow] [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
