# After the clock tree

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]

# Return a point just inside the core next to a port's pin
proc inside_pin {block bterm} {
  set core [$block getCoreArea]
  set margin 2000
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# Return the registers below a net, through buffers only, and the leaf nets
# that drive them, each with the places of its registers
proc registers_below {net} {
  set registers {}
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        lappend registers [string map {\\ {}} [$inst getName]]
        lappend places [$inst getLocation]
      }
    }
    if {[llength $places]} {
      lappend leaves [list $net $places]
    }
  }
  return [list $registers $leaves]
}

# Find the leaves of the free-running tree, so that no SRAM lands behind a
# clock gate
lassign [registers_below [$clock_port getNet]] free_registers leaves
puts "clock tree: [llength $leaves] leaf nets and [llength $free_registers] registers on the free-running clock"

# Hang each SRAM clock pin on the leaf with the nearest register
foreach entry $::sram_clock_pins {
  set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach leaf $leaves {
    foreach place [lindex $leaf 1] {
      set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $d < $distance} {
        set best [lindex $leaf 0]
        set distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf for the SRAM clock pin of [lindex $entry 0]"
  }
  $iterm connect $best
  puts [format "clock tree: %s/clk on %s, %.1f um from its nearest register" \
    [lindex $entry 0] [$best getName] [expr {$distance / double($dbu)}]]
}

# Return the mean latency at SS of the named registers, in ps
proc mean_latency {latencies names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {![dict exists $latencies $name]} continue
    set sum [expr {$sum + [dict get $latencies $name]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc register_latencies {} {
  set latencies {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $all clk]} {
    dict for {pin corners} [dict get $all clk] {
      dict set latencies [sta::get_full_name [$pin instance]] \
        [expr {[sta::time_sta_ui [dict get $corners slow]]}]
    }
  }
  return $latencies
}

# Delay each clock gate's input until its registers meet the free-running
# ones. The tree builder puts the gates on a tree of their own, which
# clocked the gated registers up to 270 ps early and left thousands of hold
# repairs.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  dict set gates [$inst getName] [lindex [registers_below [$output getNet]] 0]
}
set_propagated_clock [all_clocks]
set delays 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies]
  set free [mean_latency $latencies $free_registers]
  set changed 0
  dict for {gate registers} $gates {
    set short [expr {$free - [mean_latency $latencies $registers]}]
    if {$round == 0} {
      puts [format "clock tree: %s registers %.1f ps early" $gate $short]
    }
    set count [expr {round($short / 18.0)}]
    if {$round == 0 && $count > 1} {
      incr count -1
    }
    set location [lmap value [[$block findInst $gate] getLocation] {expr {$value / double($dbu)}}]
    set pin [get_pins $gate/CLK]
    if {[llength $pin] != 1} {
      error "clock tree: no single clock pin for $gate"
    }
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
        -location $location -buffer_name clock_gate_delay_$delays -net_name clock_gate_delay_net_$delays
      incr delays
      set changed 1
    }
  }
  if {!$changed} break
}
puts "clock tree: $delays buffers ahead of [dict size $gates] clock gates"

# Measure the tree
estimate_parasitics -placement
puts [format "clock tree: mean insertion delay %.1f ps at slow, %.1f ps at fast" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Bring the tree up to the common insertion delay with buffers at the root,
# so that every partition presents the same latency to the top. The slice
# sets that delay and has no target of its own.
set target 0
if {[info exists ::env(CLOCK_INSERTION_DELAY)]} {
  set target $::env(CLOCK_INSERTION_DELAY)
}
set added 0
while {[mean_clock_arrival clk slow] < $target - 6.0} {
  if {$added == 40} {
    error "clock tree: 40 root buffers still short of $target ps"
  }
  insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [lmap value [inside_pin $block $clock_port] {expr {$value / double($dbu)}}] \
    -buffer_name clock_delay_$added -net_name clock_delay_net_$added
  incr added
  estimate_parasitics -placement
}
puts [format "clock tree: %d root buffers, mean insertion delay %.1f ps at slow, %.1f ps at fast, target %s ps" \
  $added [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] $target]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Read the constraints again now that the tree is built, so that port delays
# count from the mean arrival. Scan enable is left free here, so that the
# shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
unset_case_analysis [get_ports scan_en]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
puts [format "clock tree: after repair, mean insertion delay %.1f ps at slow, %.1f ps at fast" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
