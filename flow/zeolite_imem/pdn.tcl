# Top power grid

source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] ../common/supply_late.tcl]

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]

# rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Give each partition's span of strips and channels the phase of that
# partition's M5 straps, so that every partition pin below or above the top's
# straps finds a free track. A pair that would come within 0.5 um of the next
# span is dropped. pdngen offsets give the centre of the first (VSS) strap.
set pair_west [expr {$::supply_strap_width / 2}]
set pair_east [expr {1.5 * $::supply_strap_width + $::supply_strap_spacing}]
set core_east [expr {[$core xMax] / double($dbu)}]
foreach span [strap_spans] {
  lassign $span west east centre
  set west_gap [expr {$west > $core_west ? 0.5 : 0.0}]
  set east_gap [expr {$east < $core_east ? 0.5 : 0.0}]
  set first [expr {int(ceil(($west + $west_gap + $pair_west - $centre) / $::supply_strap_pitch))}]
  set last [expr {int(floor(($east - $east_gap - $pair_east - $centre) / $::supply_strap_pitch))}]
  set offset [expr {$centre + $first * $::supply_strap_pitch - $core_west}]
  add_pdn_stripe -grid core -layer M5 -width $::supply_strap_width -spacing $::supply_strap_spacing \
    -pitch $::supply_strap_pitch -offset $offset -number_of_straps [expr {$last - $first + 1}]
  puts [format "pdn: M5 pairs from %.3f to %.3f um, first VSS at %.3f um" $west $east [expr {$core_west + $offset}]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M8 pairs across the whole die: one centred in each strip, one over each
# supply band of supply.tcl at its pitch of 21.6 um, one over each extra
# band of u_adu and one over each late band of the slices. The pairs are
# taken from the supply files rather than from the blocks' pads, because
# pads that skip a band leave the channels and strips without stacks there
# (the 6.09% drop of runs/r18 peaked in the channels halfway across a
# 47 um gap). A block built for another strip height is therefore stopped
# below.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_width 1.1
set band_spacing 1.0
set centres [list [expr {$::south_strip_top / 2}] [expr {($::north_strip_bottom + $die_top) / 2}]]
lappend centres {*}$::supply_band_centres
dict for {master extra} $::supply_band_extra {
  lappend centres {*}$extra
}
dict for {master late} $::supply_late_bands {
  lappend centres {*}$late
}
set centres [lsort -real -unique $centres]

# Check that every block's M5 pads lie under a pair. A block that hangs
# from the north strip drops to an M4 track, up to 0.048 um below its
# nominal origin.
set m5 [[[ord::get_db] getTech] findLayer M5]
set tolerance 0.05
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set origin [[$inst getBBox] yMin]
  set pads 0
  foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m5} continue
      set y [expr {($origin + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
      set nearest [lindex [lsort -real [lmap centre $centres {expr {abs($centre - $y)}}]] 0]
      if {$nearest > $tolerance} {
        error [format "pdn: %s has an M5 pad at y %.3f um, %.3f um from the nearest M8 pair" \
          [$inst getName] $y $nearest]
      }
      incr pads
    }
  }
  if {!$pads} {
    error "pdn: [$inst getName] has no M5 supply pads"
  }
}

foreach centre $centres {
  add_pdn_stripe -grid core -layer M8 -width $band_width -spacing $band_spacing \
    -offset [expr {$centre - ($band_width + $band_spacing) / 2 - [$core yMin] / double($dbu)}] \
    -pitch $die_top -number_of_straps 1
}
puts "pdn: M8 pairs at y [join [lmap centre $centres {format %.2f $centre}] {, }] um"

# M9 mesh
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop via stacks onto the partitions' M5 pads. Only the bands carry M8,
# so the stacks stay out of the M6 corridor between them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {imem_slice imem_adu} \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}
