# Bypass hold buffers

# Move the hold buffers of the bypass ports to the cell at the bus's end
# of their chain: those of byp_in beside the stage A flop, those of byp_out
# beside the port buffer. Hold repair puts them down on the middle of the
# 266 um wire, over a slice, and the legalizer then moved them into the
# south strip, so that the weak hold buffer drove the wire with its detour
# on M2 and the detours overflowed the strip.
proc gather_bypass_hold_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {byp_in\[*\]} $name]} {
      set bit [string range $name 7 end-1]
      set end [$block findInst "u_byp_a.q\\\[$bit\\\]\$_DFF_P_"]
      if {$end eq "NULL"} {
        error "bypass hold: no stage A flop for $name"
      }
      set pin [$end findITerm D]
    } elseif {[string match {byp_out\[*\]} $name]} {
      set end [[lindex [[$bterm getNet] getITerms] 0] getInst]
      set pin [$end findITerm A]
    } else {
      continue
    }

    # Walk back from the end through the hold buffers. A buffer that the
    # legalizer left beside the end stays put, because moving it again
    # sends its bus wire to the incremental route, which after the global
    # route laid byp_in[2] and byp_in[3] on 273 um of M2.
    lassign [$end getLocation] x y
    while {1} {
      set driver ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^hold\d+$} [$driver getName]]} break
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
        $driver setLocation $x $y
        incr moved
      }
      set pin [$driver findITerm A]
    }
  }
  puts "bypass hold: $moved hold buffers moved to the bus's ends"
}

# Return the long wires of the bypass bus: from the byp_in port buffers,
# from the inverters after both stages and from the channel and strip
# repeaters
proc bypass_wires {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^byp_((west|east)_repeater|(in|a|b|out)_hop_repeater)_\d+$} $name]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^u_byp_[ab]\.q} $name]} {
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {[regexp {^u_byp_a\.q} $name]} {
      lappend nets [bus_driver_net [$inst findITerm D]]
    }
  }
  return $nets
}

# Return the net of the first driver ahead of a pin that is not a hold
# buffer
proc bus_driver_net {pin} {
  while {1} {
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^hold\d+$} [$driver getName]]} {
      return $net
    }
    set pin [$driver findITerm A]
  }
}
