# Utilization against its target

set targets {imem_slice 48 imem_adu 52}
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 2}]

read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $::dbu / $::dbu}
}
puts "utilization: $level"
if {![dict exists $targets $level]} {
  puts "UTILIZATION FAIL: no target for $level"
  exit 1
}
set target [dict get $targets $level]

# Add up cells, taps and macros, leaving fill and decap out
set cell_area 0.0
set macro_area 0.0
set counts {cells 0 taps 0 fill 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    dict incr counts macros
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict incr counts [expr {[string match TAPCELL* $name] ? "taps" : "cells"}]
  }
}
if {[dict get $counts cells] == 0} {
  puts "UTILIZATION FAIL: $level has no standard cells"
  exit 1
}
set core_area [area [$block getCoreArea]]
set die_area [area [$block getDieArea]]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "  cells %d, taps %d, macros %d, fill and decap left out %d" \
  [dict get $counts cells] [dict get $counts taps] [dict get $counts macros] [dict get $counts fill]]
puts [format "  cell and tap area %.1f um2, core %.1f um2, macros %.1f um2, core less macros %.1f um2" \
  $cell_area $core_area $macro_area $free_area]

# Size the die for the target, keeping the measured die-to-core ratio
set target_core [expr {$cell_area * 100.0 / $target + $macro_area}]
set target_die [expr {$target_core * $die_area / $core_area}]
puts [format "  die at %d%%: %.1f um2 (now %.1f um2, %+.1f%%)" $target $target_die $die_area \
  [expr {100.0 * ($target_die - $die_area) / $die_area}]]

set difference [expr {$utilization - $target}]
set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %s %.1f%%, %+.1f points from the target of %d%% (limit %s points)" \
  $verdict $level $utilization $difference $target $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
