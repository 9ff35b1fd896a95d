# Cell area by region of a slice database: the band between the macro
# rows, each group's channel below and above it, by cell centre, taps
# included, fill and decap left out. Usage: ODB=FILE openroad -exit scripts/slice_regions.tcl
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow imem_slice geometry.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set W [expr {[$die dx]/$dbu}]; set H [expr {[$die dy]/$dbu}]
set regions [slice_regions $W $H]
array set area {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set n [$m getName]
  if {[string match FILLER* $n] || [string match DECAP* $n]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin]+[$box xMax])/2.0/$dbu}]; set cy [expr {([$box yMin]+[$box yMax])/2.0/$dbu}]
  set a [expr {[$box getDX]*[$box getDY]/$dbu/$dbu}]
  set r other
  foreach {name x0 y0 x1 y1} $regions { if {$cx>=$x0 && $cx<$x1 && $cy>=$y0 && $cy<$y1} { set r $name; break } }
  if {![info exists area($r)]} {set area($r) 0.0}
  set area($r) [expr {$area($r)+$a}]
}
foreach {name x0 y0 x1 y1} $regions {
  set ra [expr {($x1-$x0)*($y1-$y0)}]
  set ca [expr {[info exists area($name)] ? $area($name) : 0.0}]
  puts [format "region %-9s %8.1f um2 of cells in %8.1f um2, %5.1f%%" $name $ca $ra [expr {100.0*$ca/$ra}]]
}
if {[info exists area(other)]} { puts [format "region other     %8.1f um2 (cells outside the regions above)" $area(other)] }
