# Top scan chains by location

source [file join [file dirname [info script]] scan_nets.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# collect the scan flops of each clock with their centres
set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $domain]} {
    error "chains: [$inst getName] has no clock port behind it"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Split flops sorted by x into count groups at the widest gaps in x, so that
# no chain runs from one channel to another. An even split by count is
# taken if a group would pass the longest chain allowed.
proc split_at_gaps {flops count longest} {
  set flops [lsort -integer -index 0 $flops]
  set gaps {}
  for {set k 1} {$k < [llength $flops]} {incr k} {
    lappend gaps [list [expr {[lindex $flops $k 0] - [lindex $flops [expr {$k - 1}] 0]}] $k]
  }
  set cuts [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 0 $gaps] 0 [expr {$count - 2}]] {lindex $gap 1}]]
  set groups {}
  set first 0
  foreach cut [concat $cuts [llength $flops]] {
    lappend groups [lrange $flops $first [expr {$cut - 1}]]
    set first $cut
  }
  set fits 1
  foreach group $groups {
    if {[llength $group] == 0 || [llength $group] > $longest} {
      set fits 0
    }
  }
  if {$fits} {
    return $groups
  }
  set total [llength $flops]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    lappend groups [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  return $groups
}

# Order a group as a loop that starts and ends at its north edge: south
# through the west half in bands of eight rows, alternating in x, and back
# north through the east half
proc loop_order {flops dbu} {
  set band [expr {round(2.16 * $dbu)}]
  set flops [lsort -integer -index 0 $flops]
  set middle [expr {[llength $flops] / 2}]
  set order {}
  foreach half [list [lrange $flops 0 [expr {$middle - 1}]] [lrange $flops $middle end]] \
      direction {-decreasing -increasing} {
    set rows {}
    foreach flop $half {
      dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set eastward 1
    foreach row [lsort -integer $direction [dict keys $rows]] {
      set sorted [lsort -integer -index 0 [dict get $rows $row]]
      if {!$eastward} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Add a buffer in the row next to a port's pin. The top's own scan ports
# have none from buffer_ports, because their RTL leaves the inputs unread
# and ties the outputs, and a chain stitched straight to such a port met
# logic at the port (runs/r18).
proc add_port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net that feeds a chain from its scan_in port, past the port's
# buffer, which is added where the port has none
proc chain_head {block chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^input\d+$} [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_out"]
      }
      return [$output getNet]
    }
  }
  if {[llength [$net getITerms]]} {
    error "chains: scan_in\[$chain\] already has loads and no port buffer"
  }
  set inst [add_port_buffer $block [$block findBTerm "scan_in\[$chain\]"] scan_in_${chain}_port_buffer]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block "[$inst getName]_out"]
  [$inst findITerm Y] connect $output
  puts "chains: scan_in\[$chain\] buffered at its pin"
  return $output
}

# Remove a net that no longer drives anything, and the ties, buffers and
# inverters behind it that drive nothing else. Synthesis drives each tied
# scan output from a tie cell through a buffer, and a buffer left behind
# kept the port's name on its net, which the written netlist then took for
# the port.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set removed 0
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [remove_dead_net $input]
  }
  return $removed
}

# Drive a chain's scan_out port from net, through the port's buffer, which
# is added where the port has none, and remove the tie and buffers that
# drove it before
proc chain_tail {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  set sink $bterm
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^output\d+$} [[$iterm getInst] getName]]} {
        set sink [[$iterm getInst] findITerm A]
        set old [$sink getNet]
      }
    }
  }
  $sink disconnect
  if {$old ne "NULL"} {
    set removed [remove_dead_net $old]
    if {$removed} {
      puts "chains: scan_out\[$chain\] off its tie, $removed cells removed"
    }
  }
  if {$sink eq $bterm} {
    set inst [add_port_buffer $block $bterm scan_out_${chain}_port_buffer]
    [$inst findITerm A] connect $net
    set port_net [$block findNet "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    } else {
      set port_net [odb::dbNet_create $block "[$inst getName]_out"]
    }
    [$inst findITerm Y] connect $port_net
    $bterm connect $port_net
    puts "chains: scan_out\[$chain\] buffered at its pin"
    return
  }
  $sink connect $net
}

# The partitions own the low chains. The top's clk chains follow, and the
# last chain carries the cfg_clk flops alone.
set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set cfg_chain [expr {$ports - 1}]
set clk_chains 3
set longest 650
set plan [list clk [expr {$cfg_chain - $clk_chains}] $clk_chains cfg_clk $cfg_chain 1]

foreach {domain base count} $plan {
  set groups [split_at_gaps [dict get $domains $domain] $count $longest]
  set chain $base
  foreach group $groups {
    set order [loop_order $group $dbu]
    set net [chain_head $block $chain]
    set length 0
    set previous ""
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
      if {$previous ne ""} {
        incr length [expr {abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
      }
      set previous $flop
    }
    chain_tail $block $chain $net
    set xs [lmap flop $order {lindex $flop 0}]
    puts [format "chains: chain %d (%s), %d flops from x %.1f to %.1f um, %.0f um between flops" \
      $chain $domain [llength $order] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {$length / double($dbu)}]]
    incr chain
  }
}
