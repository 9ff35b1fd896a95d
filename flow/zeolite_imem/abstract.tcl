# Partition abstract

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
set block [ord::get_db_block]

# Name the database behind the view, routed or placed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "abstract: $::env(LEVEL) $::env(VIEW) from $::env(ODB) ([expr {$routed ? "routed" : "placed"}])"

# Write the LEF
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)

  # Take M5 out of the obstructions. The global router halves the M6
  # capacity over every macro obstruction on M5, so the top blocks M5 over
  # each partition with routing obstructions of its own instead
  # (partition_obstructions.tcl), which leave the partition's M5 pins open.
  set file [open $::env(OUT)]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M5"}]
    }
    if {$skip} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    error "abstract: $::env(OUT) has no M5 obstruction to take out"
  }
  set file [open $::env(OUT) w]
  puts $file [join $kept \n]
  close $file
  puts "abstract: wrote $::env(OUT) without its M5 obstruction ($dropped lines)"
  exit
}

# Write the netlist without fill, taps and other cells that have no logic
if {$::env(VIEW) eq "verilog"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT)
  puts "abstract: wrote $::env(OUT)"
  exit
}

# Load one corner only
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

# Extract the routed wires, or estimate the placed ones, before the SDC
# measures the mean clock arrival
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "abstract: parasitics extracted from the routed wires"
} else {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced == 0} {
    estimate_parasitics -placement
    puts "abstract: parasitics estimated from placement"
  } else {
    puts "abstract: $unplaced instances are not placed, so wires are ideal"
  }
}

# Time the partition, with the clock through its tree once it is built
set ::clock_tree_built $routed
read_sdc $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# The model must carry no source latency, only the tree inside the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL) $::env(OUT)
puts "abstract: wrote $::env(OUT)"
