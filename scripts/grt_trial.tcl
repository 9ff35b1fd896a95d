# Global-route trial of a placed database

# Route a placed or globally placed database with the flow's layers and
# adjustment, so that floorplans and placement settings can be compared
# before a clock tree or detailed route is spent on them. Prints the
# tool's own layer table and the overflow of each region of the level.
# Settings: ODB, LEVEL, ITERATIONS (default 5), ADJUSTMENT (default 0.25),
# REPORT (congestion report), M5_TOP (set: route with M5 on top, as the flow did before runs/r13).

set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 5}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Route as the flow does, with M6 at no capacity where macros stand, so
# that M5 over them keeps its tracks
set has_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set has_macros 1
  }
}
if {$has_macros && ![info exists ::env(M5_TOP)]} {
  set_routing_layers -signal M2-M6
  set_global_routing_layer_adjustment M6 1.0
} else {
  set_routing_layers -signal M2-M5
}
set adjustment [expr {[info exists ::env(ADJUSTMENT)] ? $::env(ADJUSTMENT) : 0.25}]
set_global_routing_layer_adjustment M2-M5 $adjustment
global_route -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $::env(REPORT) -verbose

# Sum the overflow markers of the report by region
proc region_of {x y} {
  global level_regions
  foreach {name x0 y0 x1 y1} $level_regions {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set level_regions [list all 0 0 $die_width $die_height]
if {$::env(LEVEL) eq "imem_slice"} {
  source [file join [file dirname [info script]] .. flow imem_slice geometry.tcl]
  set level_regions [slice_regions $die_width $die_height]
}

set markers [dict create]
set file [open $::env(REPORT)]
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr markers $region
  }
}
close $file
foreach {name x0 y0 x1 y1} $level_regions {
  set count [expr {[dict exists $markers $name] ? [dict get $markers $name] : 0}]
  puts [format "grt_trial: %-9s %6d congested gcell markers" $name $count]
}
