# Partition power grid

source [file join [file dirname [info script]] supply.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::supply_strap_width \
  -spacing $::supply_strap_spacing -pitch $::supply_strap_pitch \
  -offset $::supply_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the SRAM supply pins on M4
if {[llength [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}
}
