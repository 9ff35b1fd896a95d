# Bypass wire split on the routed top

# One repeater a hop leaves up to 300 um of M6 and M7 between a bypass
# repeater and its register, and those wires, at about 12 ohm/um, put 361
# pins of runs/r37 over the 320 ps slew limit at SS (546 ps at
# u_byp_a.q[266]/D, whose input setup then missed by 54 ps). The slow loads
# of each such net get one more repeater, halfway along the wire's L from
# its driver to their middle. The
# wire runs along the strip of whichever end lies in a strip, so that the
# repeater's spot is in a strip or in the channel of the other end. The
# slews are read from the extraction that clock_trim.tcl loaded.
proc eco_edit {block} {
  if {![info exists ::eco_extracted] || !$::eco_extracted} {
    error "bypass split: no extracted parasitics; clock_trim.tcl must run first"
  }
  set limit [expr {$::env(BYPASS_SPLIT_SLEW) * 1.0}]
  set cell $::env(BYPASS_SPLIT_CELL)
  set dbu [$block getDbUnitsPerMicron]

  # Rows of the slices, which the strips lie outside
  set low [[$block getDieArea] yMax]
  set high 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
      set low [expr {min($low, [[$inst getBBox] yMin])}]
      set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
  }
  proc in_strip {y low high} {
    expr {$y <= $low || $y >= $high}
  }

  # Collect the slow loads of the bypass nets
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set bypass [regexp {^(byp_[a-z]+_hop_repeater_|u_byp_[ab]\.q|input)} [[$driver getInst] getName]]
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {!$bypass && ![regexp {^(byp_[a-z]+_hop_repeater_|u_byp_[ab]\.q)} [$inst getName]]} continue
      if {[get_property [get_pins $name] slew_max] > $limit} {
        lappend slow $iterm
      }
    }
    if {[llength $slow]} {
      lappend splits [list $net $driver $slow]
    }
  }
  puts "bypass split: [llength $splits] nets with loads over $limit ps"

  # Put a repeater halfway along each wire
  set changed [dict create]
  set count 0
  foreach split $splits {
    lassign $split net driver loads
    lassign [$driver getAvgXY] found x0 y0
    set x1 0
    set y1 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr x1 $x
      incr y1 $y
    }
    set x1 [expr {$x1 / [llength $loads]}]
    set y1 [expr {$y1 / [llength $loads]}]
    set lx [expr {abs($x1 - $x0)}]
    set ly [expr {abs($y1 - $y0)}]
    set half [expr {($lx + $ly) / 2.0}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    if {[in_strip $y0 $low $high] || ![in_strip $y1 $low $high]} {
      # along the driver's strip first, then down the load's channel
      if {$half <= $lx} {
        set x [expr {$x0 + $sx * $half}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + $sy * ($half - $lx)}]
      }
    } else {
      # up the driver's channel first, then along the load's strip
      if {$half <= $ly} {
        set x $x0
        set y [expr {$y0 + $sy * $half}]
      } else {
        set x [expr {$x0 + $sx * ($half - $ly)}]
        set y $y1
      }
    }
    set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bypass_split_$count -net_name bypass_split_net_$count]
    set inst [$block findInst [get_full_name $buffer]]
    dict set changed [$net getName] $net
    dict set changed [[[$inst findITerm Y] getNet] getName] [[$inst findITerm Y] getNet]
    lappend ::eco_moved $inst
    incr count
  }
  puts "bypass split: $count repeaters inserted"
  return [dict values $changed]
}
