# Setup split of the bypass input hops on the routed top

# Not part of the flow. It ran as a second route ECO round at commit
# 23b84e3 and made byp_in[285] slower (runs/r38), so the flow leaves it out.
# After the clock trim and the bypass split, three byp_in bits still missed
# setup at SS (byp_in[285] by 70.8 ps), each behind a long wire from the
# port buffer to the hop repeater whose slew stayed under the split's
# threshold. Every failing path into a stage A register gets one more
# repeater halfway along its slowest wire, as the bypass split places them.
proc eco_edit {block} {
  set cell $::env(BYPASS_SPLIT_CELL)
  set dbu [$block getDbUnitsPerMicron]

  # Extract the route in a session of its own
  set copy $::env(OBJECTS_DIR)/setup_split_extract.odb
  set spef $::env(OBJECTS_DIR)/setup_split.spef
  set script $::env(OBJECTS_DIR)/setup_split_extract.tcl
  write_db $copy
  set out [open $script w]
  puts $out "read_db $copy"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete -force $spef
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    > $::env(LOG_DIR)/5_2_setup_split_extract.log 2>@1
  if {![file exists $spef]} {
    error "setup split: extraction wrote no parasitics"
  }
  read_spef $spef
  file delete $copy

  # Find the slowest wire of each failing path, the one whose load pin has
  # the largest slew
  set margin [expr {$::env(SETUP_SPLIT_MARGIN) * 1e-12}]
  set splits [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -to [get_pins u_byp_a.q*/D]] {
    set pins [[$path path] pins]
    set worst 0
    set chosen ""
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set pin [lindex $pins $i]
      set previous [lindex $pins [expr {$i - 1}]]
      if {[get_property $pin is_port] || [get_property $previous is_port]} continue
      if {[get_property $previous direction] ne "output" || [get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set chosen [list $previous $pin]
      }
    }
    if {$chosen eq ""} continue
    puts [format "setup split: %s at %.1f ps, slowest wire to %s (%.1f ps of slew)" [get_full_name [$path pin]] \
      [expr {[$path slack] * 1e12}] [get_full_name [lindex $chosen 1]] $worst]
    dict set splits [get_full_name [lindex $chosen 1]] $chosen
  }

  # Put a repeater halfway along each, on the wire's L through the strip of
  # whichever end lies in a strip
  set low [[$block getDieArea] yMax]
  set high 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
      set low [expr {min($low, [[$inst getBBox] yMin])}]
      set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
  }
  proc split_point {x0 y0 x1 y1 low high} {
    set lx [expr {abs($x1 - $x0)}]
    set ly [expr {abs($y1 - $y0)}]
    set half [expr {($lx + $ly) / 2.0}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    if {$y0 <= $low || $y0 >= $high || !($y1 <= $low || $y1 >= $high)} {
      if {$half <= $lx} {
        return [list [expr {$x0 + $sx * $half}] $y0]
      }
      return [list $x1 [expr {$y0 + $sy * ($half - $lx)}]]
    }
    if {$half <= $ly} {
      return [list $x0 [expr {$y0 + $sy * $half}]]
    }
    return [list [expr {$x0 + $sx * ($half - $ly)}] $y1]
  }
  set changed [dict create]
  set count 0
  dict for {name chosen} $splits {
    lassign $chosen from to
    set driver [$block findInst [get_full_name [get_cells -of_objects $from]]]
    set load [$block findInst [get_full_name [get_cells -of_objects $to]]]
    set net [[$load findITerm [get_property $to lib_pin_name]] getNet]
    lassign [$driver getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    lassign [split_point $x0 $y0 $x1 $y1 $low $high] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set buffer [insert_buffer -load_pins [list $to] -buffer_cell $cell -location [list $x $y] \
      -buffer_name setup_split_$count -net_name setup_split_net_$count]
    set inst [$block findInst [get_full_name $buffer]]
    dict set changed [$net getName] $net
    dict set changed [[[$inst findITerm Y] getNet] getName] [[$inst findITerm Y] getNet]
    lappend ::eco_moved $inst
    incr count
  }
  puts "setup split: $count repeaters inserted"
  return [dict values $changed]
}
