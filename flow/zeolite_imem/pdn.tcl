# Top power grid

source [file join [file dirname [info script]] ../common/supply.tcl]

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Align the top's M5 straps with those of the west slice: the first strap of
# each pair is VSS, and pdngen offsets give its centre.
set west_slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "imem_slice"} continue
  if {$west_slice eq "" || [[$inst getBBox] xMin] < [[$west_slice getBBox] xMin]} {
    set west_slice $inst
  }
}
set pad_x {}
foreach mpin [[[$west_slice getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set core [$block getCoreArea]
set strap_x [expr {([[$west_slice getBBox] xMin] + [tcl::mathfunc::min {*}$pad_x] - [$core xMin]) / double($dbu)}]
set strap_offset [expr {fmod($strap_x, $::supply_strap_pitch)}]

# rails and channel straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::supply_strap_width -spacing $::supply_strap_spacing \
  -pitch $::supply_strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M8 pairs in the strips and over the partitions' supply bands
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_width 1.1
set band_spacing 1.0
set centres [list [expr {$::south_strip_top / 2}] [expr {($::north_strip_bottom + $die_top) / 2}]]
foreach centre $::supply_band_centres {
  lappend centres $centre
}
foreach centre $centres {
  add_pdn_stripe -grid core -layer M8 -width $band_width -spacing $band_spacing \
    -offset [expr {$centre - $band_width - $band_spacing / 2 - [$core yMin] / double($dbu)}] \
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
