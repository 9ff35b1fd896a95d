# Bypass bus repeaters

# Drive every bypass bit across the die from the channels, on the bit's own
# height, so that its wire stays on one M6 track. Left to repair_design,
# the bus took about 4,500 repeaters on the straight lines over the slices,
# and the legalizer moved each of them up to 60 um into the south or north
# strip. The detours overflowed M6 in the south strip.
#
# The channels stand about 308 um apart on the 298.026 um slices, and a
# hop of that length on M6 reached 350 to 680 ps of slew on the global
# route against 0.32 ns (runs/r36). Each hop over a slice therefore gets
# one more repeater in the strip nearer the bit, spread over the middle
# half of the hop so that no strip takes more than one repeater in about
# 0.6 um of its length a hop. The bit leaves its track on M7, which the
# top hardly uses, and returns to it on the other side.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set inverter_master [$db findMaster INVx11_ASAP7_75t_L]

# find the channels west and east of u_adu
set adu [[$block findInst u_adu] getBBox]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "imem_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= [$adu xMin]} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= [$adu xMax]} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set west_channel [expr {($west_edge + [$adu xMin]) / 2}]
set east_channel [expr {([$adu xMax] + $east_edge) / 2}]

# Return the bit's flop of a stage
proc stage_flop {block stage bit} {
  set inst [$block findInst "$stage.q\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "bypass repeaters: no flop for bit $bit of $stage"
  }
  return $inst
}

# Return the inverter on a flop's output. Its other loads are the scan
# chain's.
proc flop_inverter {flop} {
  set inverters {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend inverters $inst
    }
  }
  if {[llength $inverters] != 1} {
    error "bypass repeaters: [$flop getName] drives [llength $inverters] inverters"
  }
  return [lindex $inverters 0]
}

# Put a repeater at x and the height y in front of a load pin
proc add_repeater {block master load x y name} {
  set driven [$load getNet]
  set net [odb::dbNet_create $block ${name}_out]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $load disconnect
  $load connect $net
  [$inst findITerm A] connect $driven
  [$inst findITerm Y] connect $net
}

# Move a cell next to a flop, into the flop's fence, and size it
proc join_flop {cell flop master} {
  lassign [$flop getLocation] x y
  $cell setLocation $x $y
  $cell swapMaster $master
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $cell
  }
}

set bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {byp_in\[*\]}]]
for {set bit 0} {$bit < $bits} {incr bit} {
  set flop_a [stage_flop $block u_byp_a $bit]
  set flop_b [stage_flop $block u_byp_b $bit]

  # strong port buffer on byp_in, whose wire runs to stage A
  set net [[$block findBTerm "byp_in\[$bit\]"] getNet]
  set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1 || ![regexp {^input\d+$} [[lindex $buffers 0] getName]]} {
    error "bypass repeaters: byp_in\[$bit\] has no port buffer of its own"
  }
  [lindex $buffers 0] swapMaster $repeater_master

  # inverter after stage A beside its flop, and a repeater in each channel
  # beside u_adu on the way to stage B
  set inverter [flop_inverter $flop_a]
  join_flop $inverter $flop_a $inverter_master
  set y [lindex [$flop_a getLocation] 1]
  set load [$flop_b findITerm D]
  add_repeater $block $repeater_master $load $east_channel $y byp_east_repeater_$bit
  add_repeater $block $repeater_master [[$block findInst byp_east_repeater_$bit] findITerm A] \
    $west_channel $y byp_west_repeater_$bit

  # inverter after stage B beside its flop, driving the wire to byp_out
  set inverter [flop_inverter $flop_b]
  join_flop $inverter $flop_b $inverter_master
}
puts [format "bypass repeaters: %d bits, repeaters at x %.3f and %.3f um" $bits \
  [expr {$west_channel / double($dbu)}] [expr {$east_channel / double($dbu)}]]

# Find each hop over a slice: from its driver's channel to its load's
# channel or port, with the bit's height there
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set core [$block getCoreArea]
set south_row [expr {[$core yMin] + 1000}]
set north_row [expr {[$core yMax] - 3000}]
set west_end [expr {[$core xMin]}]
set east_end [expr {[$core xMax]}]
set hops {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set flop_a [stage_flop $block u_byp_a $bit]
  set flop_b [stage_flop $block u_byp_b $bit]
  set y_a [lindex [$flop_a getLocation] 1]
  set y_b [lindex [$flop_b getLocation] 1]
  set out_net [[$block findBTerm "byp_out\[$bit\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![regexp {^output\d+$} [$out_buffer getName]]} {
    error "bypass repeaters: byp_out\[$bit\] has no port buffer of its own"
  }
  set x_a [lindex [$flop_a getLocation] 0]
  set x_b [lindex [$flop_b getLocation] 0]
  lappend hops [list $bit in [$flop_a findITerm D] $west_end $x_a $y_a]
  lappend hops [list $bit a [[$block findInst byp_west_repeater_$bit] findITerm A] $x_a $west_channel $y_a]
  lappend hops [list $bit b [$flop_b findITerm D] $east_channel $x_b $y_b]
  lappend hops [list $bit out [$out_buffer findITerm A] $x_b $east_end $y_b]
}

# Put the hop's repeaters in the strips, spread by the bits' order
set added 0
foreach kind {in a b out} {
  foreach strip {south north} {
    set members {}
    foreach hop $hops {
      lassign $hop bit hop_kind load x0 x1 y
      if {$hop_kind ne $kind} continue
      if {($y >= $die_middle) != ($strip eq "north")} continue
      lappend members $hop
    }
    set members [lsort -integer -index 5 $members]
    set count [llength $members]
    set rank 0
    foreach hop $members {
      lassign $hop bit hop_kind load x0 x1 y
      set length [expr {abs($x1 - $x0)}]
      set x [expr {int(min($x0, $x1) + $length / 4.0 + ($rank + 0.5) * $length / 2.0 / $count)}]
      set row [expr {$strip eq "north" ? $north_row : $south_row}]
      add_repeater $block $repeater_master $load $x $row byp_${kind}_hop_repeater_$bit
      incr rank
      incr added
    }
  }
}
puts "bypass repeaters: $added repeaters in the strips, one on each hop over a slice"

