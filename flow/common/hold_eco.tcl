# Hold ECO on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc stop {message} {
  puts "hold eco: FAIL: $message"
  exit 1
}

foreach name {HOLD_ECO_IN HOLD_ECO_OUT HOLD_ECO_MARGIN HOLD_ECO_ITERATIONS TIMING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set start [clock seconds]

# Routed database with the port budgets of sign-off
read_db $::env(HOLD_ECO_IN)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The global router follows every change from here on, so that the nets of
# the edit and of the hold buffers are routed again at the end
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# The repair routes each change as it goes, and stopped at GRT-0232 on
# runs/r32's route, whose guides keep the global route's 25 overflow:
# accept the estimate's overflow here as at the end
global_route -start_incremental -allow_congestion

# The level's own netlist edits, if it has any (each file of ECO_EDIT_TCL
# defines eco_edit, which returns the nets whose pins it changed, and adds
# the cells that it moved to ::eco_moved). Their wires go before the
# extraction, so that no stale parasitics describe them.
set edited {}
set ::eco_moved {}
if {[info exists ::env(ECO_EDIT_TCL)]} {
  foreach edit $::env(ECO_EDIT_TCL) {
    source $edit
    set nets [eco_edit $block]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend edited {*}$nets
    puts "hold eco: the edit of [file tail $edit] changed [llength $nets] nets"
  }
}

# Extract a copy in a session of its own, which leaves the routed wires of
# this session untouched
set copy $::env(OBJECTS_DIR)/hold_eco_extract.odb
set spef $::env(OBJECTS_DIR)/hold_eco.spef
set script $::env(OBJECTS_DIR)/hold_eco_extract.tcl
write_db $copy
set out [open $script w]
puts $out "read_db $copy"
puts $out "define_process_corner -ext_model_index 0 X"
puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $out "write_spef $spef"
close $out
file delete -force $spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
  > $::env(LOG_DIR)/5_2_hold_eco_extract.log 2>@1
if {![file exists $spef]} {
  stop "extraction wrote no parasitics, see $::env(LOG_DIR)/5_2_hold_eco_extract.log"
}
read_spef $spef
file delete $copy

# Repair against the extracted parasitics. repair_timing takes them as its
# source only when every net has a wire, and the edit's nets have none
# now: it warned that it would estimate by wire-load models (EST-0027)
# instead (runs/r29). Nets that the repair changes are estimated from the
# incremental global route.
est::set_parasitics_src detailed_routing
if {![est::have_estimated_parasitics]} {
  stop "repair_timing would not use the extracted parasitics"
}

proc worst {path_delay corner} {
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

proc hold_misses {margin {corner fast}} {
  return [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]]
}

set margin $::env(HOLD_ECO_MARGIN)
puts "hold eco: before, hold [worst min fast] ps at fast with [hold_misses 0] endpoints below 0, [worst min slow] ps at slow with [hold_misses 0 slow], setup [worst max slow] ps at slow"
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap} -digits 2

# Record the cells, so that new and resized ones can be told apart
set base_cells [dict create]
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getLocation]
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# Remove the placement fences. The repair legalizes each buffer as it
# inserts it, and the legalizer keeps a cell outside every fence that it
# does not belong to: on runs/r32's route two hold buffers at the scan
# input of a write register in group 2's upper fence found no site
# outside it (DPL-0036), and with the fences only opened to other cells
# (INCLUSIVE) they still found none. Every fence member already stands in
# its fence, and no later stage places them again.
set removed 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr removed
}
puts "hold eco: $removed placement fences removed"

# Keep the repair off the ports' own nets. On runs/r32's route it put
# hold buffers on north input nets between the pin, over an upper macro,
# and the port buffer in the band; their new wires crossed the macros on
# M4, where the macros leave no track, and the router ended at 1,446
# violations, nearly all of them over the upper macros. Such a hold miss
# is repaired behind the port buffer instead.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
puts "hold eco: [llength $port_nets] port nets held from the repair"

# Repair hold at the fast corner, with setup held at the slow one, from
# the flow's own cells
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
set hold_added 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    incr hold_added
  }
}
puts "hold eco: $hold_added hold buffers inserted, hold now [worst min fast] ps at fast with [hold_misses 0] endpoints below 0, [worst min slow] ps at slow with [hold_misses 0 slow], setup [worst max slow] ps at slow"

foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 25 -endpoint_path_count 1 -slack_max 0] {
    puts [format "hold eco: left at %s %.2f ps, %s from %s" $corner [expr {[$path slack] * 1e12}] \
      [get_full_name [$path pin]] [get_full_name [lindex [[$path path] pins] end]]]
  }
}
foreach net $port_nets {
  $net setDoNotTouch 0
}

# List the new and the resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $inst
  } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
foreach inst $added {
  puts "hold eco: added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts "hold eco: resized [$inst getName] from [dict get $base_masters [$inst getName]] to [[$inst getMaster] getName]"
}
puts "hold eco: [llength $added] cells inserted and [llength $resized] resized in all, hold now [worst min fast] ps at fast with [hold_misses 0] endpoints below 0, [worst min slow] ps at slow with [hold_misses 0 slow], setup [worst max slow] ps at slow"
set free [concat $added $resized $::eco_moved]
if {[llength $free] == 0 && [llength $edited] == 0} {
  write_db $::env(HOLD_ECO_OUT)
  puts "hold eco: nothing to route, wrote $::env(HOLD_ECO_OUT)"
  exit 0
}

# Place the new, resized and moved cells with every other cell locked
set free_names [dict create]
foreach inst $free {
  dict set free_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The legalizer's own window (27 um each way) is too small where the
# channels' ends are full: on the slice's route ten scan-link buffers at
# the write registers by the die's edges found no site in it, and all
# ten had one within 33 um (runs/r29). Only the new cells move, and a
# hold buffer farther from its load only adds delay to a hold path.
detailed_placement -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "hold eco: $moved cells of the route moved"

# Route the nets of the new cells again
set touched [dict create]
foreach net $edited {
  dict set touched [$net getName] $net
}
foreach inst $free {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold eco: [dict size $touched] nets to route again"
# Accept the estimate's overflow: the route's own guides already hold
# every other net, and the detailed router settles the few new wires
global_route -end_incremental -allow_congestion
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_hold_eco_drc.rpt \
  -droute_end_iter $::env(HOLD_ECO_ITERATIONS) \
  -verbose 1

write_db $::env(HOLD_ECO_OUT)
puts "hold eco: wrote $::env(HOLD_ECO_OUT) in [expr {[clock seconds] - $start}] s"
