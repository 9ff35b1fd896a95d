# Placed top timing at SS

set platform $::env(FLOW_HOME)/platforms/asap7

# load SS views only, the partitions' slow abstracts among them
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
lappend libraries {*}$::env(LIBS)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# summary
puts "\n== zeolite_imem placed, SS 0.63 V 100 C, placement parasitics with M6 signal wires, partitions by their abstracts"
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"

# count the top's own cells and their area outside the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {LVT 0 SLVT 0 tap 0 other 0}
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu - $partition_area}]
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
puts [format "own cells: %d (taps %d more), LVT %d, SLVT %d (%.1f%%), other %d" $cells [dict get $counts tap] \
  [dict get $counts LVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $cells}] [dict get $counts other]]
puts [format "utilization: %.1f um2 of cells and taps in %.1f um2 outside the partitions, %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

# worst paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
