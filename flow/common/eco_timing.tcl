# Timing ECO on the routed partition, before the final report writes it
#
# Sourced as PRE_FINAL_REPORT_TCL on the filled, routed database. Cells on
# setup paths at the slow corner, in the functional mode, that end within
# ECO_SETUP_MARGIN ps of a miss and miss by at most ECO_WINDOW ps move from
# LVT to the SLVT cell of the same footprint, so that no wire moves and only
# the GDS changes. A swap that makes a hold path at the fast corner miss is
# taken back. Parasitics come from an extraction of a copy of the routed
# database with the flow's RCX rules.
# Every swap is listed in the log, with the slack before and after.

set eco_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 6}]
set eco_paths [expr {[info exists ::env(ECO_PATHS)] ? $::env(ECO_PATHS) : 2000}]
set eco_window [expr {[info exists ::env(ECO_WINDOW)] ? $::env(ECO_WINDOW) : 30.0}]

# Port budgets follow the tree, as in sign-off
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Extract in a session of its own, from a copy of the database: extraction
# in this session rewrote the routed wires that the final database keeps,
# and sign-off then found spacing violations that the router had not left.
set eco_odb $::env(OBJECTS_DIR)/eco_timing.odb
set eco_spef $::env(OBJECTS_DIR)/eco_timing.spef
set eco_script $::env(OBJECTS_DIR)/eco_extract.tcl
write_db $eco_odb
set script [open $eco_script w]
puts $script "read_db $eco_odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $eco_spef"
close $script
file delete -force $eco_spef
set eco_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $eco_openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $eco_script \
  > $::env(LOG_DIR)/6_eco_extract.log 2>@1
if {![file exists $eco_spef]} {
  error "eco: extraction wrote no parasitics, see $::env(LOG_DIR)/6_eco_extract.log"
}
read_spef $eco_spef
file delete $eco_odb

# Worst slack in ps at a corner, or "none"
proc eco_worst {path_delay corner} {
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# The SLVT master of an LVT cell, or "" when there is none
proc eco_slvt_master {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} slvt]} {
    return ""
  }
  if {[[ord::get_db] findMaster $slvt] eq "NULL" || [get_lib_cells -quiet */$slvt] eq ""} {
    return ""
  }
  return $slvt
}

# Instances that drive the data part of a path: output pins off the clock
# nets, without the hold buffers, whose delay is their purpose
proc eco_path_drivers {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      continue
    }
    lappend names [$inst getName]
  }
  return $names
}

# A path that misses by more than the window wants repair before routing:
# a change of threshold gains a few picoseconds a cell, and swapping every
# cell of such paths would only add leakage
puts "eco: margin $eco_margin ps, window $eco_window ps, at most $eco_rounds rounds of $eco_paths endpoints"
puts "eco: before, setup [eco_worst max slow] ps at slow, hold [eco_worst min fast] ps at fast"
set hold_before [eco_worst min fast]

set block [ord::get_db_block]
array set eco_swapped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_min [expr {-$eco_window}] -slack_max $eco_margin]
  set count 0
  foreach path_end $ends {
    foreach name [eco_path_drivers $path_end] {
      if {[info exists eco_swapped($name)]} {
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set slvt [eco_slvt_master $master]
      if {$slvt eq ""} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$slvt] 0]
      set eco_swapped($name) $master
      incr count
    }
  }
  puts "eco: round $round, [llength $ends] endpoints within the margin, $count cells to SLVT, setup now [eco_worst max slow] ps"
  if {$count == 0} {
    break
  }
}

# Take back swaps on hold paths that now miss at the fast corner
set hold_limit [expr {$hold_before eq "none" ? 0.0 : min(0.0, $hold_before)}]
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_limit]
  set count 0
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[info exists eco_swapped($name)] && $eco_swapped($name) ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$eco_swapped($name)] 0]
        set eco_swapped($name) ""
        incr count
      }
    }
  }
  if {$count == 0} {
    break
  }
  puts "eco: hold round $round, $count swaps taken back"
}

set kept 0
foreach name [lsort [array names eco_swapped]] {
  if {$eco_swapped($name) ne ""} {
    puts "eco: swapped $name $eco_swapped($name) -> [[[$block findInst $name] getMaster] getName]"
    incr kept
  }
}
puts "eco: $kept cells swapped to SLVT"
puts "eco: after, setup [eco_worst max slow] ps at slow, hold [eco_worst min fast] ps at fast"
