# Parity-squash ECO rehearsal

# Environment: ODB (slice database), SDC, and optionally SPEF (parasitics of
# the routed database) and PERIOD_PS (a clock period to try in place of the
# SDC's, for the failing case). With SPEF the database is taken as routed:
# its fill is removed to make way for the gates, the SDC is read with the
# tree built and the clocks propagated, and the SPEF is read over the
# placement estimate, so that only the new nets keep estimated wires.
proc fail {message} {
  puts "ECO_REHEARSAL FAIL: $message"
  exit 1
}
foreach name {ODB SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SDC)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# Read the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_db $::env(ODB)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  # A routed database has its clock tree: port budgets follow the tree, and
  # clocks are propagated. Its fill makes way for the new gates.
  set ::clock_tree_built 1
  remove_fillers
}
read_sdc $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PERIOD_PS)] && $::env(PERIOD_PS) ne ""} {
  create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
  puts "eco rehearsal: clock period set to $::env(PERIOD_PS) ps"
}
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each lane's E5 valid and parity-error registers
proc register {base lane} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$base\\\\?\\\[$lane\\\\?\\\]" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $base\[$lane\]"
  }
  return [lindex $found 0]
}

# Gate each valid register's D input with its lane's parity error. The
# error register's D is the lane's error AND its read valid (and reset), so
# valid AND NOT that equals valid AND NOT error.
set gates {}
for {set lane 0} {$lane < 4} {incr lane} {
  set valid [register valid_e5 $lane]
  set error [register st_perr $lane]
  set valid_d [[$valid findITerm D] getNet]
  set error_d [[$error findITerm D] getNet]
  if {$valid_d eq "NULL" || $error_d eq "NULL"} {
    fail "lane $lane: a register has no D net"
  }
  set box [$valid getBBox]

  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] eco_squash_inv_$lane]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] eco_squash_and_$lane]
  set error_b [odb::dbNet_create $block eco_squash_error_b_$lane]
  set valid_next [odb::dbNet_create $block eco_squash_valid_$lane]
  [$inverter findITerm A] connect $error_d
  [$inverter findITerm Y] connect $error_b
  [$gate findITerm A] connect $valid_d
  [$gate findITerm B] connect $error_b
  [$gate findITerm Y] connect $valid_next
  [$valid findITerm D] disconnect
  [$valid findITerm D] connect $valid_next

  # Drop the new cells beside the valid register and let legalization move them
  foreach inst [list $inverter $gate] {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  lappend gates [list $lane $gate $valid]
  puts "eco rehearsal: lane $lane gates [$valid getName] with [$error getName]"
}
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement

# Time the new gates: routed nets from the database's parasitics where given
if {$routed} {
  estimate_parasitics -placement
  read_spef $::env(SPEF)
  puts "eco rehearsal: routed parasitics from $::env(SPEF) over the placement estimate, which the new nets keep"
} else {
  estimate_parasitics -placement
  puts "eco rehearsal: parasitics estimated from placement"
}

set worst ""
foreach entry $gates {
  lassign $entry lane gate valid
  set pin [get_pins eco_squash_and_$lane/Y]
  set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    fail "lane $lane: no timed path through the new gate"
  }
  set slack [expr {[get_property [lindex $path 0] slack] * 1e12}]
  if {abs($slack) > 1e6} {
    set slack [get_property [lindex $path 0] slack]
  }
  set start [get_full_name [get_property [lindex $path 0] startpoint]]
  puts [format "eco rehearsal: lane %d, worst E4 to E5 slack through the gate %.1f ps, from %s" $lane $slack $start]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
report_checks -through [get_pins eco_squash_and_*/Y] -path_delay max -format full_clock_expanded -digits 1

if {$worst < 0} {
  puts [format "ECO_REHEARSAL FAIL: worst slack through the squash gates %.1f ps" $worst]
  exit 1
}
puts [format "ECO_REHEARSAL PASS: worst slack through the squash gates %.1f ps" $worst]
