# SLVT share of the standard cells

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 28}]

# Read a database, or a DEF with the kit's cells
if {[string match *.def $::env(ODB)]} {
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_def $::env(ODB)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
puts "slvt_share: $level"

# Count cells and area by threshold voltage, without macros and physical cells
set counts {SL 0 L 0 R 0 SRAM 0 other 0}
set areas {SL 0.0 L 0.0 R 0.0 SRAM 0.0 other 0.0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavor]} {
    set flavor other
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set total 0
set total_area 0.0
dict for {flavor count} $counts {
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $flavor]}]
  puts [format "  %-5s %6d cells %9.1f um2" $flavor $count [dict get $areas $flavor]]
}
puts "  taps, fill and decap left out: $physical"
if {$total == 0} {
  puts "SLVT_SHARE FAIL: $level has no standard cells"
  exit 1
}

set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT_SHARE %s: %s %d of %d cells SLVT, %.2f%% (limit %s%%), %.2f%% of the cell area" \
  $verdict $level $slvt $total $share $limit $area_share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
