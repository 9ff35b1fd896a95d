# Placed timing at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set libs [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]]
if {$::env(LEVEL) eq "imem_slice"} {
  lappend libs $platform/lib/NLDM/fakeram7_64x256.lib
}

# Load the placed database with SS views only
foreach lib $libs {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
puts "\n== $::env(LEVEL) placed, SS 0.63 V 100 C, placement parasitics"
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"

# Cells by threshold voltage
set counts {LVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
puts [format "cells: %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts LVT] \
  [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $cells}]]

# Worst paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
