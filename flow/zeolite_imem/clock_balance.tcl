# Clock balance against the partitions

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "clock balance: no clk arrival at $name"
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# Return {name arrival insertion} for every partition on clk
proc partition_clocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    lappend found [list $name [pin_arrival $name/clk] [view_insertion [$master getName] clk]]
  }
  return $found
}

# Return the clock leaf nets of the free-running and gated registers
proc register_leaves {} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      dict lappend leaves [$net getName] $pin
    }
  }
  return $leaves
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# report where the tree left the partitions and the registers
set registers [mean_clock_arrival clk slow]
set partitions [partition_clocks]
foreach entry $partitions {
  lassign $entry name arrival insertion
  puts [format "clock balance: %-9s clk pin at %.1f ps, view insertion %.1f ps, registers inside at %.1f ps" \
    $name $arrival $insertion [expr {$arrival + $insertion}]]
}
puts [format "clock balance: top registers at %.1f ps on average" $registers]

# Bring every partition's registers to the latest of them and of the top's
# registers, one buffer at a time ahead of the partition's clock pin
set target [tcl::mathfunc::max $registers {*}[lmap entry $partitions {expr {[lindex $entry 1] + [lindex $entry 2]}}]]
set added 0
foreach entry $partitions {
  set name [lindex $entry 0]
  set pin_box [[[$block findInst $name] findITerm clk] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]]
  for {set count 0} {$count < 20} {incr count} {
    set arrival [expr {[pin_arrival $name/clk] + [lindex $entry 2]}]
    if {$arrival >= $target - $tolerance} break
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
      -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_net_$count
    incr added
    estimate_parasitics -placement
  }
}

# Bring the top's registers to the partitions, one buffer a round ahead
# of every register leaf. This is the case of views from routed
# partitions, whose trees come before their registers.
set rounds 0
while {[mean_clock_arrival clk slow] < $target - $tolerance} {
  if {$rounds == 40} {
    error "clock balance: top registers still short of $target ps after 40 rounds"
  }
  dict for {net pins} [register_leaves] {
    set driver ""
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name register_clock_delay_${rounds}_[incr added] -net_name register_clock_delay_net_${rounds}_$added
  }
  incr rounds
  estimate_parasitics -placement
}

set registers [mean_clock_arrival clk slow]
set spread {}
foreach entry $partitions {
  lassign $entry name arrival insertion
  lappend spread [expr {[pin_arrival $name/clk] + $insertion}]
  puts [format "clock balance: %-9s registers inside at %.1f ps" $name [lindex $spread end]]
}
puts [format "clock balance: %d buffers, %d register rounds; top registers at %.1f ps, partitions %.1f to %.1f ps, target %.1f ps" \
  $added $rounds $registers [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
