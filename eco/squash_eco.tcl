# Parity-squash ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc stop {message} {
  puts "squash eco: FAIL: $message"
  exit 1
}

foreach name {ECO_BASE_ODB ECO_BASE_SDC ECO_PATCH ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set start [clock seconds]

# Read the base database
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set base_cells [llength [$block getInsts]]
puts "squash eco: base [file tail $::env(ECO_BASE_ODB)] with $base_cells cells, [llength $eco_cells] cells to add"

# Record every cell's place, to count moved cells afterwards
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
}

# Take the fill out, and start the incremental global route from the
# database's own guides
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Synthesis names such as valid_e5[0]$_SDFF_PN0_ carry their brackets
# escaped in the database
proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# A reference names a net of the base by its driver, by name, by port, or
# as a net of the patch. The first way that finds a net is taken.
proc resolve {references} {
  global new_nets
  foreach reference $references {
    lassign $reference kind first second
    switch $kind {
      new {
        return [dict get $new_nets $first]
      }
      pin {
        set inst [find_instance $first]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $second]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
          }
        }
      }
      net {
        set net [find_net $first]
        if {$net ne "NULL"} {
          return $net
        }
      }
      port {
        set bterm [[ord::get_db_block] findBTerm $first]
        if {$bterm ne "NULL"} {
          return [$bterm getNet]
        }
      }
    }
  }
  stop "no net in the database for $references"
}

# Create the patch's nets
set new_nets [dict create]
foreach cell $eco_cells {
  foreach connection [lindex $cell 3] {
    foreach reference [lindex $connection 1] {
      if {[lindex $reference 0] eq "new" && ![dict exists $new_nets [lindex $reference 1]]} {
        dict set new_nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
      }
    }
  }
}

# Create each cell beside the register whose cone it belongs to
set added {}
set touched [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name register connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "no master $master_name"
  }
  set anchor [find_instance $register]
  if {$anchor eq "NULL"} {
    stop "no register $register in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin references
    set net [resolve $references]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# Move each register's input onto the patch
set dead {}
foreach target $eco_registers {
  lassign $target register pin references
  set inst [find_instance $register]
  if {$inst eq "NULL"} {
    stop "no register $register in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [resolve $references]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    lappend dead $old
    dict set touched [$old getName] $old
  }
  puts "squash eco: $register $pin now on [$net getName]"
}

# Sweep the gates that drive nothing now. Only combinational cells of the
# old cones go; registers, macros and the clock tree stay.
set removed {}
while {[llength $dead] > 0} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [lsearch $added $driver] >= 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [$iterm getNet]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "squash eco: [llength $added] cells added, [llength $removed] removed: [join $removed {, }]"

# Put a new cell whose inputs all come from cells of the base beside the
# driver of its first input. Seeded at lane 2's E5 valid register, the
# inverter on the parity net stood 24 um from the parity gate, and the
# path through it missed setup by 12.7 ps (runs/r34).
foreach inst $added {
  set driver ""
  set from_base 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      if {[lsearch $added [$other getInst]] >= 0} {
        set from_base 0
      } elseif {$driver eq ""} {
        set driver [$other getInst]
      }
    }
  }
  if {$from_base && $driver ne ""} {
    $inst setLocation {*}[$driver getLocation]
    puts "squash eco: [$inst getName] placed beside [$driver getName]"
  }
}

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "squash eco: $moved cells of the base moved"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "squash eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Keep the placed patch, so that the cell count can be checked before the route
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Destroy the wires of every net whose pins changed, and route them again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "squash eco: [dict size $touched] nets to route again"
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database as the fill stage of the revision's variant, for the
# flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "squash eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb in [expr {[clock seconds] - $start}] s"
