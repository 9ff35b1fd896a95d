# Partition abstract

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)

# write the LEF
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  puts "abstract: wrote $::env(OUT)"
  exit
}

# load one corner only
set kit_corner [dict get {slow SS fast FF typ TT} $::env(CORNER)]
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
foreach library $libraries {
  read_liberty $library
}
puts "abstract: $::env(LEVEL) at $kit_corner from [llength $libraries] libraries"

# time the placed partition
read_sdc $::env(SDC)
source $platform/setRC.tcl
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced == 0} {
  estimate_parasitics -placement
} else {
  puts "abstract: $unplaced instances are not placed, so wires are ideal"
}
report_checks -path_delay max -group_path_count 1 -format end

# The model must carry no source latency, only the tree inside the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL) $::env(OUT)
puts "abstract: wrote $::env(OUT)"
