# Top pin placement

source [file join [file dirname [info script]] ../common/pin_tracks.tcl]
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 0.048
set spacing [expr {2 * $pitch}]

proc place_port {name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set north [expr {[$die yMax] / double($dbu) - 0.12}]
  set east [expr {[$die xMax] / double($dbu) - 0.12}]
  switch $edge {
    north { place_pin -pin_name $name -layer M5 -location [list [free_track north $position] $north] -pin_size {0.024 0.24} }
    south { place_pin -pin_name $name -layer M5 -location [list [free_track south $position] 0.12] -pin_size {0.024 0.24} }
    west { place_pin -pin_name $name -layer M4 -location [list 0.12 $position] -pin_size {0.24 0.024} }
    east { place_pin -pin_name $name -layer M4 -location [list $east $position] -pin_size {0.24 0.024} }
  }
}

# A north or south pin keeps one track clear of the top's M5 straps, whose
# phase follows the partition below or above it. free_track returns the free
# track nearest to x.
set ::strap_spans [strap_spans]
set ::used_tracks {}

proc free_track {edge x} {
  set pitch 0.048
  set start [expr {round(($x - 0.012) / $pitch)}]
  for {set step 0} {$step < 40} {incr step} {
    foreach track [list [expr {$start + $step}] [expr {$start - $step}]] {
      set position [expr {0.012 + $track * $pitch}]
      set centre [lindex [strap_span_at $::strap_spans $position] 2]
      set phase [expr {fmod($position - $centre + 100 * $::supply_strap_pitch, $::supply_strap_pitch)}]
      set reach [expr {$::supply_strap_width / 2 + $pitch}]
      if {$phase <= $::supply_strap_width + $::supply_strap_spacing + $reach} continue
      if {$phase >= $::supply_strap_pitch - $reach} continue
      if {[dict exists $::used_tracks $edge,$track]} continue
      dict set ::used_tracks $edge,$track 1
      return $position
    }
  }
  error "no free $edge track near $x"
}

# The x centre of a partition pin: the named instance's pin of the port's
# name, or else the partition pin that the port's net reaches
proc partition_pin_x {port instance} {
  set block [ord::get_db_block]
  if {$instance ne ""} {
    set iterm [[$block findInst $instance] findITerm $port]
  } else {
    set iterm ""
    foreach candidate [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$candidate getInst] getMaster] isBlock]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      error "port $port reaches no partition"
    }
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# ALU controls straight below each slice's own pins
set count 0
foreach name [bus_bits alu_ctl] {
  place_port $name south [partition_pin_x $name ""]
  incr count
}
puts "pins: $count ALU control bits on the south edge"

# Table results straight above the action-data unit's own pins, with the
# clock and core reset above its clock and reset
set table_pins [concat [bus_bits tr_valid] [bus_bits tr_hit] [bus_bits tr_table] \
  [bus_bits tr_iaddr] [bus_bits tr_adata] [bus_bits tr_offset]]
set positions {}
foreach name $table_pins {
  set x [partition_pin_x $name ""]
  place_port $name north $x
  lappend positions $x
}
place_port clk north [partition_pin_x clk u_adu]
place_port rst_n north [partition_pin_x rst_n u_adu]
set west_end [tcl::mathfunc::min {*}$positions]
set east_end [tcl::mathfunc::max {*}$positions]
puts [format "pins: %d table-result bits, clk and rst_n on the north edge from %.3f to %.3f um" \
  [llength $table_pins] $west_end $east_end]

# Register port west of the table results
set register_pins [concat reg_req reg_write [bus_bits reg_addr] [bus_bits reg_wdata] \
  reg_ack [bus_bits reg_rdata]]
set x [expr {$west_end - [llength $register_pins] * $spacing}]
foreach name $register_pins {
  place_port $name north $x
  set x [expr {$x + $spacing}]
}
puts [format "pins: %d register-port pins on the north edge from %.3f um" \
  [llength $register_pins] [expr {$west_end - [llength $register_pins] * $spacing}]]

# Scan ports of the partitions straight above the partition pins that they
# feed or come from, so that no chain end crosses the die
set top_scan {}
set count 0
foreach name [concat [bus_bits scan_in] [bus_bits scan_out]] {
  if {[catch {partition_pin_x $name ""} x]} {
    lappend top_scan $name
    continue
  }
  place_port $name north $x
  incr count
}
puts "pins: $count partition scan pins on the north edge"

# Port clock, resets, test controls and the top's own chains east of the
# table results
set test_pins [concat cfg_clk cfg_rst_n scan_en test_mode $top_scan]
set x [expr {$east_end + $spacing}]
foreach name $test_pins {
  place_port $name north $x
  set x [expr {$x + $spacing}]
}
puts [format "pins: %d clock, reset, test and top scan pins on the north edge to %.3f um" \
  [llength $test_pins] [expr {$x - $spacing}]]

# Bypass bus spread over the slices' height at the widest whole-track step,
# bit 0 at the south. The bus crosses the slices on M6, which the supply
# bands interrupt, and a bus packed at every second track piled its wires
# into a few M6 gcells at the middle of the die.
foreach {edge bus} {west byp_in east byp_out} {
  set names [bus_bits $bus]
  set height [expr {$::north_strip_bottom - $::south_strip_top}]
  set step [expr {max(2, int(floor($height / [llength $names] / $pitch))) * $pitch}]
  set centre [expr {($::north_strip_bottom + $::south_strip_top) / 2.0}]
  set first [expr {int(ceil(($centre - ([llength $names] - 1) * $step / 2.0 - 0.012) / $pitch))}]
  set y [expr {0.012 + $first * $pitch}]
  foreach name $names {
    place_port $name $edge $y
    set y [expr {$y + $step}]
  }
  puts [format "pins: %d %s bits on the %s edge from %.3f to %.3f um, every %.3f um" [llength $names] $bus $edge \
    [expr {0.012 + $first * $pitch}] [expr {$y - $step}] $step]
}

# every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
