# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
if {$chains == 0 || [llength $flops] == 0} {
  error "scan chains: [llength $flops] scan flops and $chains scan_in ports"
}

# Free every scan input and scan output
foreach flop $flops {
  [[lindex $flop 2] findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
  [$block findBTerm "scan_out\[$chain\]"] disconnect
}

# Remove the buffers and inverters that now drive nothing, which were the
# port buffers and the repair buffers of the old name-order chains
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} continue
    if {$output ne "NULL"} {
      if {[llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1} continue
      if {[$output getSigType] eq "CLOCK"} continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
}
puts "scan chains: removed $removed unloaded buffers of the old chains"

# Add a buffer just inside a port's pin, between the port and a net
proc port_buffer {block master bterm name net} {
  set core [$block getCoreArea]
  set margin 2000
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm connect $port_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  }
  return $net
}

# Order flops along a strip: bands of eight rows, alternating in x, taken
# from north to south or back
proc snake {flops southward dbu} {
  set band [expr {round(2.16 * $dbu)}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set eastward 1
  set direction [expr {$southward ? "-decreasing" : "-increasing"}]
  foreach row [lsort -integer $direction [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Split the flops into one strip a chain, west to east, and run each chain
# south along the west half of its strip and back north along the east
# half, so that both ends lie at the north edge with the scan pins
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$middle - 1}]]
  set east [lrange $strip $middle end]
  set order [concat [snake $west 1 $dbu] [snake $east 0 $dbu]]

  set net [port_buffer $block $buffer_master [$block findBTerm "scan_in\[$chain\]"] \
    scan_in_buffer_$chain NULL]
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
  port_buffer $block $buffer_master [$block findBTerm "scan_out\[$chain\]"] \
    scan_out_buffer_$chain $net
  set longest [expr {max($longest, [llength $order])}]
  puts [format "scan chains: chain %d, %d flops, %.0f um between flops" \
    $chain [llength $order] [expr {$length / double($dbu)}]]
}
puts "scan chains: $total flops in $chains chains, longest $longest"
