# SRAM power per instance at TT

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] \
    $platform/lib/NLDM/fakeram7_64x256.lib] {
  if {![string match *FAKE* $library]} {
    read_liberty $library
  }
}
read_db $::env(ODB)
set level [[ord::get_db_block] getName]
read_sdc $::env(REPOSITORY)/constraints/$level.func.sdc

# Use the routed parasitics, or estimate them from the placement
if {$::env(SPEF) ne ""} {
  puts "macro_power: reading $::env(SPEF)"
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  puts "macro_power: placement parasitics, ideal clocks (an estimate)"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Write the SRAMs' power as the sign-off power table does
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell ne "fakeram7_64x256"} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
