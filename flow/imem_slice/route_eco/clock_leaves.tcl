# Far clock sinks of the routed slice

# The tree builder gave some leaf buffers registers up to 110 um apart:
# lane 0's read registers 438 to 443 stand 76 um from their leaf buffer,
# and their clock pins had 91 ps of slew at TT against 60 (runs/r32).
# Each register farther than CLOCK_LEAF_REACH um from its leaf buffer
# moves to the nearest leaf buffer of the same gate's tree, when that one
# is at most half as far. Leaves of one tree are balanced to each other,
# so the register keeps its latency to within the tree's own skew.
proc eco_edit {block} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[info exists ::env(CLOCK_LEAF_REACH)] ? $::env(CLOCK_LEAF_REACH) : 40.0}]

  # Find the leaf buffers of each tree
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} continue
    dict lappend leaves $tree $inst
  }

  set changed [dict create]
  set moves 0
  dict for {tree buffers} $leaves {
    if {[llength $buffers] < 2} continue
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      set net [$output getNet]
      lassign [$output getAvgXY] found bx by
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set register [$iterm getInst]
        if {![string match SDF* [[$register getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found rx ry
        set distance [expr {(abs($rx - $bx) + abs($ry - $by)) / double($dbu)}]
        if {$distance <= $reach} continue

        # Take the nearest other leaf of the tree
        set best ""
        set best_distance 0
        foreach other $buffers {
          if {$other eq $buffer} continue
          lassign [[$other findITerm Y] getAvgXY] found ox oy
          set other_distance [expr {(abs($rx - $ox) + abs($ry - $oy)) / double($dbu)}]
          if {$best eq "" || $other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq "" || $best_distance > $distance / 2} continue

        set target [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        dict set changed [$net getName] $net
        dict set changed [$target getName] $target
        incr moves
        puts [format "clock leaves: %s from %s (%.1f um) to %s (%.1f um)" [$register getName] \
          [$buffer getName] $distance [$best getName] $best_distance]
      }
    }
  }
  puts "clock leaves: $moves registers moved to a nearer leaf, [dict size $changed] clock nets to route again"
  return [dict values $changed]
}
