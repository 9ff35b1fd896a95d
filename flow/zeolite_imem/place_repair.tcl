# Repeaters and setup repair

source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] flop_sizing.tcl]

# Free the test controls, so that repair builds their buffer trees. Both
# modes hold them constant, which hides them from repair, and buffer_ports
# skips them for the same reason.
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set loads [llength [[[$buffer findITerm Y] getNet] getITerms]]
  puts "place repair: $port buffered at its pin, [expr {$loads - 1}] loads"
}
estimate_parasitics -placement

# Add repeaters to the long nets and build the test-control trees. The
# bypass repeaters stand in the channels, about 308 um apart on the
# 298.026 um slices; a wire limit of 300 um split each of those hops again
# and put 4,849 repeaters into the 4 and 6 um strips, whose detours left
# the global route at 565 overflow, nearly all horizontal in the strips
# beside the slices' middles (runs/r33). At 400 um a hop keeps its one
# M6 track, and slew repair still buffers a net whose wire is too slow.
#
# Split the test controls' trees at 20 loads. The repair judges wires at
# M6, but their nets run on M2 and M3 in the channels, where the scan
# enable of the bypass registers, at 80 loads a buffer, reached 650 ps of
# slew on the global route against 0.32 ns (runs/r33).
set_max_fanout 20 [current_design]
repair_design -max_wire_length 400 -verbose

# Legalize the repeaters before timing them. They were put down on the
# straight line between their pins, often over a partition, and the nearest
# free row can be a strip up to 60 um away, beyond the placer's default reach.
detailed_placement -max_displacement {3000 250}
estimate_parasitics -placement

# size the launching scan flops, then repair setup; hold waits for the tree
upsize_launch_flops
estimate_parasitics -placement
repair_timing_helper -setup

# tie the new buffers to the supply nets
global_connect
