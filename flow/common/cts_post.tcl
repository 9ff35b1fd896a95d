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
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [list $net [$iterm getInst]]
        continue
      }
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
  return [list $registers $leaves $nets]
}

# Find the free-running tree, so that no SRAM lands behind a clock gate
lassign [registers_below [$clock_port getNet]] free_registers leaves tree_nets
puts "clock tree: [llength $leaves] leaf nets and [llength $free_registers] registers on the free-running clock"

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

# Return the free-running tree nets, each with its driver's arrival at SS
# (ps) and place
proc tree_sources {tree_nets} {
  set sources {}
  foreach entry $tree_nets {
    lassign $entry net driver
    set pin [get_pins [$driver getName]/Y]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk slow]} continue
    lappend sources [list $net [sta::time_sta_ui [dict get $arrival clk slow]] [$driver getLocation]]
  }
  return $sources
}

# Return the source nearest in arrival and place, with 0.3 ps a um
proc nearest_source {sources want x y dbu} {
  set best ""
  set score 0
  foreach source $sources {
    lassign $source net arrival place
    set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $want) + 0.3 * $distance}]
    if {$best eq "" || $cost < $score} {
      set best $source
      set score $cost
    }
  }
  return $best
}

# Return a gate's target against the free-running registers (ps). A lane's
# read registers are clocked with that lane's SRAMs, so that hold from read
# data needs no buffers, and the write buffers after the SRAMs, so that
# hold at the SRAMs' data inputs needs none either.
proc gate_offset {gate} {
  if {[string match *u_read_gate* $gate] && [info exists ::env(SRAM_CLOCK_LEAD)]} {
    return [expr {-$::env(SRAM_CLOCK_LEAD)}]
  }
  if {[string match *u_write* $gate] && [info exists ::env(WRITE_CLOCK_LAG)]} {
    return $::env(WRITE_CLOCK_LAG)
  }
  return 0
}

# Bring each clock gate's registers to their target. A gate whose registers
# come more than 10 ps late moves to an earlier net of the free-running
# tree, and every gate then gets buffers ahead of its clock pin. The tree
# builder puts the gates on a tree of their own and does not balance it
# against the registers, which left the slice's gated registers up to 49 ps
# early, and its read registers 400 ps late once routed.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  dict set gates [$inst getName] [lindex [registers_below [$output getNet]] 0]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [register_latencies]
set free [mean_latency $latencies $free_registers]
set sources [tree_sources $tree_nets]
set moved 0
dict for {gate registers} $gates {
  set short [expr {$free + [gate_offset $gate] - [mean_latency $latencies $registers]}]
  if {$short > -10.0} continue
  set pin [get_pins $gate/CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "clock tree: no arrival at $gate/CLK"
  }
  set want [expr {[sta::time_sta_ui [dict get $arrival clk slow]] + $short}]
  lassign [[$block findInst $gate] getLocation] x y
  set best [nearest_source $sources $want $x $y $dbu]
  if {$best eq ""} {
    error "clock tree: no tree net for $gate"
  }
  set input [[$block findInst $gate] findITerm CLK]
  $input disconnect
  $input connect [lindex $best 0]
  incr moved
  puts [format "clock tree: %s registers %.1f ps late, gate moved to %s (%.1f ps, wanted %.1f)" \
    $gate [expr {-$short}] [[lindex $best 0] getName] [lindex $best 1] $want]
}
puts "clock tree: $moved clock gates moved to earlier tree nets"
set delays 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies]
  set free [mean_latency $latencies $free_registers]
  set changed 0
  dict for {gate registers} $gates {
    set short [expr {$free + [gate_offset $gate] - [mean_latency $latencies $registers]}]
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

# Clock each SRAM through a buffer of its own beside its clock pin, fed
# from the tree net that brings the pin to the mean arrival of the read
# registers of its lane and bank, or else the lead ahead of the other
# registers. The wire from the band to a pin at the macro's outer end adds
# 30 to 100 ps, so each buffer moves to another net until its pin lands
# within 10 ps. An SRAM on a register leaf came 100 ps late, which failed
# setup out of the SRAM and left 220 ps of hold on every data input.
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "clock tree: no arrival at $name"
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

if {[llength $::sram_clock_pins]} {
  estimate_parasitics -placement
  set latencies [register_latencies]
  set free [mean_latency $latencies $free_registers]
  set read_groups {}
  dict for {name latency} $latencies {
    if {[regexp {g_lane\\?\[(\d)\\?\]\.read_s1\\?\[(\d+)\\?\]} $name -> lane bit]} {
      dict lappend read_groups "$lane [expr {$bit / (15 * 16)}]" $name
    }
  }
  set sources [tree_sources $tree_nets]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffers {}
  set count 0
  foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    set target [expr {$free - $::env(SRAM_CLOCK_LEAD)}]
    if {[regexp {g_lane\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} $name -> lane bank] &&
        [dict exists $read_groups "$lane $bank"]} {
      set target [mean_latency $latencies [dict get $read_groups "$lane $bank"]]
    }
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [nearest_source $sources [expr {$target - 25.0}] $x $y $dbu]
    if {$best eq ""} {
      error "clock tree: no tree net for the SRAM clock pin of $name"
    }
    set inst [odb::dbInst_create $block $master sram_clock_buffer_$count]
    set macro [[$block findInst $name] getBBox]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      $inst setLocation [expr {[$macro xMin] - 3000}] $y
    } else {
      $inst setLocation [expr {[$macro xMax] + 2000}] $y
    }
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_net_$count]
    $net setSigType CLOCK
    [$inst findITerm A] connect [lindex $best 0]
    [$inst findITerm Y] connect $net
    $iterm connect $net
    lappend buffers [list $inst $name $target $best]
    incr count
  }

  # Move each buffer to the tree net that corrects its pin's error
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set placed {}
    foreach buffer $buffers {
      lassign $buffer inst name target source
      set error [expr {[pin_arrival $name/clk] - $target}]
      if {abs($error) > 10.0} {
        lassign [$inst getLocation] x y
        set best [nearest_source $sources [expr {[lindex $source 1] - $error}] $x $y $dbu]
        if {[lindex $best 0] ne [lindex $source 0]} {
          set input [$inst findITerm A]
          $input disconnect
          $input connect [lindex $best 0]
          set source $best
          incr moved
        }
      }
      lappend placed [list $inst $name $target $source]
    }
    set buffers $placed
    if {!$moved} break
  }
  estimate_parasitics -placement
  foreach buffer $buffers {
    lassign $buffer inst name target source
    puts [format "clock tree: %s/clk at %.1f ps from %s, target %.1f ps" $name \
      [pin_arrival $name/clk] [[lindex $source 0] getName] $target]
  }
}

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

# Repair setup and hold at both corners. A repair that stops at its buffer
# limit is reported and the flow goes on, so that the routed result shows
# what is left.
estimate_parasitics -placement
if {[catch {repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)} message]} {
  puts "clock tree: timing repair stopped: $message"
}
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
