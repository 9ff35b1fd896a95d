# Clock arrival by group of sinks

# Report, at SS with propagated clocks, the rising-edge arrival at the clock
# pins of the slice's sink groups: each SRAM, the read registers of each
# lane and bank, each bank row's write registers and all other registers,
# with the spread in each group and the read registers against their SRAM.
# A read register's bank follows from its bit, 15 bits a slot and 16 slots
# a bank. Usage: ODB=FILE SDC=FILE [SPEF=FILE] openroad -no_init -exit
# scripts/clock_groups.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] \
    $platform/lib/NLDM/fakeram7_64x256.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement (clock wires on M5)"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Return the latest rising arrival at a pin in ps, or "" when untimed
proc arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

# Sort the clock pins into groups
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set name [string map {\\ {}} [sta::get_full_name [$pin instance]]]
  if {[regexp {g_lane\[(\d)\]\.g_bank\[(\d)\]\.u_sram} $name -> lane bank]} {
    set group "sram lane $lane bank $bank"
  } elseif {[regexp {g_lane\[(\d)\]\.read_s1\[(\d+)\]} $name -> lane bit]} {
    set group "read lane $lane bank [expr {$bit / (15 * 16)}]"
  } elseif {[regexp {g_wbank\[(\d)\]\.g_wrow\[(\d)\]\.g_word} $name -> bank row]} {
    set group "write bank $bank row $row"
  } else {
    set group "other registers"
  }
  set time [arrival $pin]
  if {$time eq ""} {
    error "clock_groups: no clock arrival at [sta::get_full_name $pin]"
  }
  dict lappend groups $group $time
}
if {![dict size $groups]} {
  error "clock_groups: no register clock pins"
}

# Report each group
puts "clock_groups: $::env(ODB), SS, $parasitics parasitics"
puts [format "%-22s %6s %8s %8s %8s %8s" group sinks min mean max spread]
set means {}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set min [tcl::mathfunc::min {*}$times]
  set max [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $group $mean
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $min $mean $max [expr {$max - $min}]]
}
foreach lane {0 1 2 3} {
  foreach bank {0 1 2} {
    set read "read lane $lane bank $bank"
    set sram "sram lane $lane bank $bank"
    if {[dict exists $means $read] && [dict exists $means $sram]} {
      puts [format "clock_groups: lane %d bank %d read registers %+.1f ps against their SRAM" $lane $bank \
        [expr {[dict get $means $read] - [dict get $means $sram]}]]
    }
  }
}
