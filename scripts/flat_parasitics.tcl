# Netlist and estimated parasitics of a placed level

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*] \
    $platform/lib/NLDM/fakeram7_64x256.lib] {
  if {![string match *FAKE* $library]} {
    read_liberty $library
  }
}
read_db $::env(ODB)
set level [[ord::get_db_block] getName]
if {$level ne $::env(LEVEL)} {
  error "$::env(ODB) holds $level, not $::env(LEVEL)"
}

# Write the netlist without taps, fill and decap
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT).v

# Estimate wires as the level's own placement timing does
source $platform/setRC.tcl
if {$level eq "zeolite_imem"} {
  source $::env(REPOSITORY)/flow/zeolite_imem/wire_rc.tcl
}
estimate_parasitics -placement -spef_file $::env(OUT).spef
puts "flat_parasitics: wrote $::env(OUT).v and $::env(OUT).spef"
