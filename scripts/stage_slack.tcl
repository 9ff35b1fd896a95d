# Placed slack by pipeline stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set libs [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]]
if {$level eq "imem_slice"} {
  lappend libs $platform/lib/NLDM/fakeram7_64x256.lib
}

# Load the placed database at SS
foreach lib $libs {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Stages by their start and end registers or pins
if {$level eq "imem_slice"} {
  set stages {
    "E3 to E4, S0 to the SRAM inputs" {valid_s0* address_s0* u_write/*} {*u_ram/addr_in* *u_ram/ce_in *u_ram/we_in *u_ram/wd_in*}
    "E4 to E5, SRAM read to S1 and parity" {*u_ram} {*read_s1* perr_e5* valid_e5*}
    "E5 to E6, merge, select and decode" {valid_e5* *read_s1* field_e5*} {u_merge/alu_ctl*}
  }
} else {
  set stages {
    "E1 to E2, SEC-DED and default lookup" {*_e1* entry*} {*_e2* u_bcast_*/valid* u_bcast_*/address* ecc_*}
    "E2 to E3, alignment and substitution" {*_e2*} {field_e3*}
    "E3 to E4, field copies" {field_e3*} {u_bcast_*/field*}
  }
}

# Report the worst path of each stage
puts "== $level: worst setup slack by stage at SS, period 888 ps, 27 ps uncertainty"
foreach {name from to} $stages {
  set starts [get_cells -hierarchical -quiet $from]
  set start_pins [get_pins -quiet $from]
  set ends [get_cells -quiet $to]
  set end_pins [get_pins -quiet $to]
  set from_args [expr {[llength $starts] ? [list -from $starts] : [list -from $start_pins]}]
  set to_args [expr {[llength $ends] ? [list -to [get_pins -of_objects $ends -filter "direction == input"]] : [list -to $end_pins]}]
  set paths [find_timing_paths {*}$from_args {*}$to_args -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL  $name: no path found"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  puts [format "%-40s slack %6.1f ps  from %s  to %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
