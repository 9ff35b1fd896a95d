# Flat timing of the top with every partition's netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set partitions {u_slice0 imem_slice u_slice1 imem_slice u_slice2 imem_slice u_slice3 imem_slice u_adu imem_adu}

# Read the kit's views of one corner, the port driver's and the SRAM's
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
puts "flat_timing: reading [llength $libraries] Liberty files at $corner"
foreach library $libraries {
  read_liberty $library
}

# Link the top over the partitions' netlists
foreach level {imem_slice imem_adu zeolite_imem} {
  puts "flat_timing: reading $::env(NETLIST_$level)"
  read_verilog $::env(NETLIST_$level)
}
link_design zeolite_imem
foreach {instance level} $partitions {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne $level} {
    puts "FLAT_TIMING FAIL: no instance $instance of $level after linking"
    exit 1
  }
}

# Annotate each instance with its own level's parasitics, and fail on any
# name that the netlist does not have
proc read_parasitics {path args} {
  puts "flat_timing: reading $path $args"
  sta::redirect_string_begin
  read_spef {*}$args $path
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} {
    puts "FLAT_TIMING FAIL: $path does not fit the netlist ($line)"
    exit 1
  }
}
read_parasitics $::env(SPEF_zeolite_imem)
foreach {instance level} $partitions {
  read_parasitics $::env(SPEF_$level) -path $instance
}

# Count drivers without parasitics, leaving out nets that drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing {}
foreach name [lrange [split $unannotated \n] 1 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
puts "flat_timing: [llength $missing] drivers with loads and no parasitics"
if {[llength $missing]} {
  puts "FLAT_TIMING FAIL: [llength $missing] loaded nets have no parasitics, [lrange $missing 0 4]"
  exit 1
}

# Read the mode's constraints. A routed design is timed with propagated
# clocks, which the sourced arrival helper then measures.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
puts "flat_timing: reading $::env(SDC)"
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Summary
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set clocking [expr {$::env(PROPAGATED) ? "propagated clocks" : "ideal clocks"}]
puts "\n== zeolite_imem flat, $corner, mode $mode, $clocking, $::env(PARASITICS)"
puts [format "setup: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::endpoint_violation_count max]]
puts [format "hold:  WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
  [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns] [sta::endpoint_violation_count min]]

# Worst path of each boundary, along the result's way and then any crossing
set boundaries {
  "tr_* into u_adu" {-from {[get_ports tr_*]} -through {[get_pins u_adu/tr_*]}}
  "u_adu to the slices" {-through {[get_pins {u_adu/bcw_* u_adu/bce_*}]} -through {[get_pins u_slice*/bc_*]}}
  "slices to alu_ctl" {-through {[get_pins u_slice*/alu_ctl*]} -to {[get_ports alu_ctl*]}}
  "top into the slices" {-through {[get_pins -filter "direction == input" u_slice*/*]}}
  "slices into the top" {-through {[get_pins -filter "direction == output" u_slice*/*]}}
  "top into u_adu" {-through {[get_pins -filter "direction == input" u_adu/*]}}
  "u_adu into the top" {-through {[get_pins -filter "direction == output" u_adu/*]}}
}
foreach side {max min} {
  puts "\nworst [expr {$side eq "max" ? "setup" : "hold"}] path of each boundary"
  foreach {name selection} $boundaries {
    set started [clock seconds]
    set paths [find_timing_paths {*}[subst $selection] -path_delay $side -group_path_count 1]
    set seconds [expr {[clock seconds] - $started}]
    if {![llength $paths]} {
      puts [format "  %-22s no constrained path (%d s)" $name $seconds]
      continue
    }
    set path [lindex $paths 0]
    puts [format "  %-22s %8.1f ps  %s -> %s (%d s)" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $seconds]
  }
}

# Clock insertion and skew at every flop, partitions included
puts "\nclock insertion and skew at the flops"
if {!$::env(PROPAGATED)} {
  puts "  note: no clock tree yet, so these are the unbuffered clock nets"
}
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Full paths: the worst of the mode and the worst across the boundaries
puts "\nworst setup path"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
puts "\nworst hold path"
report_checks -path_delay min -fields {fanout cap slew} -digits 1
foreach {name selection} $boundaries {
  foreach side {max min} {
    puts "\nworst [expr {$side eq "max" ? "setup" : "hold"}] path, $name"
    report_checks {*}[subst $selection] -path_delay $side -fields {fanout cap slew} -digits 1
  }
}

# Judge setup at SS, hold at every corner
set judged [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set failed {}
if {"setup" in $judged && $setup < 0} { lappend failed setup }
if {$hold < 0} { lappend failed hold }
set figures [format "setup WNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
puts "FLAT_TIMING $verdict: $corner $mode, $figures ([join $judged { and }] judged, limit 0 ps)"
exit [expr {[llength $failed] ? 1 : 0}]
