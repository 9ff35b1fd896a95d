# Repair on the global route

proc route_repair_report {label} {
  puts "route repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    foreach delay {max min} {
      if {[catch {report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1} message]} {
        puts "route repair: no $delay report at $corner: $message"
      }
    }
  }
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 2 -fields {slew cap input_pins} \
      -format full_clock_expanded -digits 1
  }
  bypass_clock_report

  # report hold up to the partition inputs
  set inputs [partition_inputs {}]
  set_false_path -hold -to $inputs
  puts "route repair: hold without partition inputs"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold violations: [sta::endpoint_violation_count min]"
  report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap input_pins} \
    -format full_clock_expanded -digits 1
  unset_path_exceptions -hold -to $inputs
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts "route repair: hold at the inputs of [$inst getName]"
    report_checks -path_delay min -scenes fast -to [get_pins -filter "direction == input" [$inst getName]/*] \
      -group_path_count 1 -format end -digits 1
  }

  puts "setup violations: [sta::endpoint_violation_count max]"
  puts "hold violations: [sta::endpoint_violation_count min]"
  puts "slew violations: [sta::max_slew_violation_count]"
  puts "capacitance violations: [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
}

# Return the data input pins of the partitions not named in the list
proc partition_inputs {repaired} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $repaired} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk scan_en test_mode} && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Return the signal nets whose guides run at least 50 um on M2 in the
# strips, above or below the partitions
proc strip_m2_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [[$block getDieArea] yMax]
  set top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M2"} continue
      set box [$guide getBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $top || $y < $bottom} {
        incr length [expr {[$box xMax] - [$box xMin]}]
      }
    }
    if {$length >= 50 * $dbu} {
      lappend nets $net
    }
  }
  return $nets
}

# Report the bypass registers' clock arrivals against the mean of the clk
# registers, which the port skew rule holds to 5% of the period
source /opt/signoff/sdc.tcl
proc bypass_clock_report {} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach stage {u_byp_a u_byp_b} {
      set times {}
      foreach pin [get_pins $stage.q*/CLK] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend times [sta::time_sta_ui [dict get $arrival clk $corner]]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "bypass clock: %s at %s, %d registers from %+.1f to %+.1f ps of the mean %.1f ps" \
        $stage $corner [llength $times] [expr {$low - $mean}] [expr {$high - $mean}] $mean]
    }

    # split by the driver of each group of leaves
    set groups {}
    foreach pin [get_pins u_byp_*.q*/CLK] {
      set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/A]] -filter "direction == output"]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict lappend groups [get_full_name $driver] [sta::time_sta_ui [dict get $arrival clk $corner]]
    }
    dict for {driver times} $groups {
      puts [format "bypass clock: leaves of %s at %s, %d registers from %+.1f to %+.1f ps" $driver $corner \
        [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
  }
}

# time the repair
set start [clock seconds]
estimate_parasitics -global_routing
route_repair_report "before repair"

# Repair on the routed wires, and estimate only the nets that the repair
# changes from placement. With the global route as the source for those
# too, every new repeater started an incremental global route with its
# congestion rounds, and repair_design had not passed its first 1,000
# nets after 10 minutes. The changed nets are routed once at the end, and
# what overflow is left goes on to the detailed router.
global_route -start_incremental
est::set_parasitics_src placement
source [file join [file dirname [info script]] wire_rc.tcl]

# Keep repeaters off the bypass bus's long wires, whose drivers stand in
# the channels. A repeater that repair_design put on the middle of one
# was legalized into the south strip, and the wire then ran 230 um on M2
# there. Their drivers may still be resized.
source [file join [file dirname [info script]] bypass_hold.tcl]
set bypass_wires [bypass_wires]
foreach net $bypass_wires {
  $net setDoNotTouch 1
}
puts "route repair: [llength $bypass_wires] bypass wires held"
repair_design_helper
puts "route repair: design repaired after [expr {[clock seconds] - $start}] s"
# Keep the routed repeaters. The repair estimates a changed net from
# placement, on M6, so that removing a repeater looked free. Three
# repeaters in the north strip were removed so, and their merged wires to
# the slices' iw_wdata pins kept their 377 um of M2 (worst slack at SS
# from -77.5 to -365.3 ps).
repair_timing_helper -setup -skip_buffer_removal -max_passes $::env(ROUTE_REPAIR_MAX_PASSES)
puts "route repair: setup repaired after [expr {[clock seconds] - $start}] s"

# Repair hold as after the tree, up to the inputs of the partitions
# listed in HOLD_REPAIR_PARTITIONS
set partition_inputs [partition_inputs $::env(HOLD_REPAIR_PARTITIONS)]
if {[llength $partition_inputs]} {
  set_false_path -hold -to $partition_inputs
}
repair_timing_helper -hold -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT) -max_passes $::env(ROUTE_REPAIR_MAX_PASSES)
if {[llength $partition_inputs]} {
  unset_path_exceptions -hold -to $partition_inputs
}
puts "route repair: hold repaired after [expr {[clock seconds] - $start}] s"

# legalize and route the changed nets
foreach net $bypass_wires {
  $net setDoNotTouch 0
}
gather_bypass_hold_buffers
detailed_placement -max_displacement {3000 250}
check_placement -verbose
global_connect

# Route the nets with long M2 runs in the strips again. The main route
# chooses layers by resistance only for nets with negative slack, and
# gives the others M2 along the strips once M4 and M6 there are full
# (runs/r26). The incremental route chooses by resistance for every net
# that it routes, but it reroutes only nets whose pins moved, so each net
# is made again with the same name and pins.
set strip_nets [strip_m2_nets]
foreach net $strip_nets {
  set name [$net getName]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
}
puts "route repair: [llength $strip_nets] nets with long M2 runs in the strips routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
puts "route repair: rerouted after [expr {[clock seconds] - $start}] s"
puts "route repair: [llength [strip_m2_nets]] nets with long M2 runs in the strips after the route"

estimate_parasitics -global_routing
route_repair_report "after repair"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Write the guides again for the corridor report, which reads them
write_guides $::env(RESULTS_DIR)/route.guide
source [file join [file dirname [info script]] corridor.tcl]
