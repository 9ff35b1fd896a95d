# Floorplan and scan check

# Targets of the plan: utilization (%) of the core less the macros
set targets {imem_slice 48 imem_adu 52}
set tolerance 12
set top_layer M5
set max_chain 650

set level $::env(LEVEL)
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "  ok    $what"
  } else {
    puts "  FAIL  $what"
    incr ::failures
  }
}

# Read the settings of a config file and the files it includes
proc read_config {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*include\s+.*/([^/\s]+\.mk)\s*$} $line -> name]} {
      set included [file join [file dirname $path] ../common $name]
      set settings [dict merge $settings [read_config $included]]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}

set config [read_config $::env(CONFIG)]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
puts "check_floorplan: $level, $::env(ODB)"

# Utilization: cells and taps, no fill or decap, over the core less the macros
puts "utilization"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target [dict get $targets $level]
result [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of %.0f um2 (target %d%%, tolerance %d points)" $utilization [expr {$core_area - $macro_area}] $target $tolerance]

# Macros: inside the core, apart, keep-outs free of cells
if {[llength $macros]} {
  puts "macros"
  set halo_x [expr {round([dict get $config MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $config MACRO_ROWS_HALO_Y] * $dbu)}]
  set outside {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$macro getName]
    }
  }
  result [expr {![llength $outside]}] "[llength $macros] macros inside the core ([llength $outside] outside)"

  # Legal macros: placed, on the manufacturing grid, no overlap
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set illegal {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced] || [$box xMin] % $grid || [$box yMin] % $grid} {
      lappend illegal [$macro getName]
    }
  }
  result [expr {![llength $illegal]}] "macros placed on the [um $grid] um grid ([llength $illegal] off)"
  set overlaps 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        incr overlaps
      }
    }
  }
  result [expr {$overlaps == 0}] "no two macros overlap ($overlaps pairs)"
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
          [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
        incr intruders
        if {$intruders <= 5} {
          puts "        [$inst getName] inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  result [expr {$intruders == 0}] "no cell within [um $halo_x] x [um $halo_y] um of a macro ($intruders found)"

  # Orientation: read pins toward the band and the group's channel
  set columns {}
  set turned {}
  foreach macro $macros {
    regexp {g_lane\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} [$macro getName] -> lane bank
    source [file join [file dirname [info script]] .. flow $level geometry.tcl]
    set wanted [lindex $::sram_orientations [sram_row $lane] [sram_column $lane]]
    if {[$macro getOrient] ne $wanted} {
      lappend turned "lane $lane bank $bank [$macro getOrient]"
    }
    dict lappend columns $bank [list $lane [[$macro getBBox] xMin]]
  }
  result [expr {![llength $turned]}] "lower row R180 west and MX east, upper row MY west and R0 east ([llength $turned] wrong[expr {[llength $turned] ? ": $turned" : ""}])"
  dict for {bank entries} $columns {
    set west [lmap entry $entries {if {[lindex $entry 0] < 2} {lindex $entry 1} else continue}]
    set east [lmap entry $entries {if {[lindex $entry 0] >= 2} {lindex $entry 1} else continue}]
    result [expr {[llength [lsort -unique $west]] == 1 && [llength [lsort -unique $east]] == 1 && [lindex $west 0] < [lindex $east 0]}] \
      "bank $bank: lanes 0 and 1 share the west column, lanes 2 and 3 the east column"
    dict set bank_x $bank [lindex $west 0]
  }
  set order [lmap {bank x} [lsort -stride 2 -index 1 -integer $bank_x] {set bank}]
  result [expr {$order eq [lsort -integer $order]}] "bank groups west to east in bank order ($order)"
}

# Pin sides
puts "pins"
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    incr unplaced
    continue
  }
  set name [$bterm getName]
  set edge [side $bterm]
  if {$level eq "imem_slice"} {
    set wanted [expr {[string match alu_ctl* $name] || $name eq "clk" ? "south" : "north"}]
  } else {
    switch -glob $name {
      bcw_* { set wanted west }
      bce_* { set wanted east }
      dt_* - ecc_* { set wanted south }
      default { set wanted north }
    }
  }
  if {$edge ne $wanted} {
    lappend wrong "$name on $edge"
  }
}
result [expr {$unplaced == 0}] "every port has a pin ($unplaced without)"
result [expr {![llength $wrong]}] "every port on its side ([llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"

if {$level eq "imem_slice"} {
  # ALU controls in ALU order, each bank group's ALUs under the group, each
  # ALU inside its share of the group's span
  source [file join [file dirname [info script]] .. flow $level geometry.tcl]
  set alus [expr {[llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] alu_ctl*]] / 32}]
  set width [um [$die dx]]
  set misplaced 0
  set previous -1
  set unordered 0
  for {set bit 0} {$bit < 32 * $alus} {incr bit} {
    set box [[lindex [[$block findBTerm "alu_ctl\[$bit\]"] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set alu [expr {$bit / 32}]
    set bank [expr {$alu / 16}]
    set group_alus [expr {min(16, $alus - 16 * $bank)}]
    lassign [group_span $bank $width] low high
    set span [expr {($high - $low) / $group_alus}]
    set low [expr {$low + ($alu - 16 * $bank) * $span}]
    if {[um $x] < $low || [um $x] >= $low + $span} {
      incr misplaced
    }
    if {$x <= $previous} {
      incr unordered
    }
    set previous $x
  }
  result [expr {$misplaced == 0}] "alu_ctl of each of $alus ALUs inside its share of its bank group's span ($misplaced outside)"
  result [expr {$unordered == 0}] "alu_ctl bits rise from west to east ($unordered out of order)"
}

# Routing layers
puts "layers"
set max_layer [dict get $config MAX_ROUTING_LAYER]
result [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER is $max_layer (wanted $top_layer)"
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
result [expr {![llength $high]}] "pins and supply wires on $top_layer or below ([llength $high] above)"

# Supply: every supply pin on its net, and each net in one piece
puts "supply"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $loose]}] "every supply pin on a supply net of its kind ([llength $loose] not[expr {[llength $loose] ? ": [lrange $loose 0 2]" : ""}])"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  result [expr {[check_power_grid -net [$net getName]] == 1}] "[$net getName] grid in one piece"
}

# Scan: every flop is an SDFH scan flop, and the chains are whole
puts "scan"
set exclude {}
if {[dict exists $config SCAN_EXCLUDE]} {
  set exclude [dict get $config SCAN_EXCLUDE]
}
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    dict set scan_flops [$inst getName] 0
  } elseif {$exclude eq "" || ![regexp $exclude [$inst getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
result [expr {![llength $plain]}] "[dict size $scan_flops] SDFH flops, [llength $plain] other flops[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"

# Follow a chain net through buffers and inverters to the next scan input
# or to a scan output port
proc chain_step {net} {
  global scan_flops
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

set chains [lsort -dictionary [lmap b [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$b getName]]} {$b getName} else continue
}]]
set stitched 0
foreach port $chains {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set end ""
  while {$length <= [dict size $scan_flops]} {
    lassign [chain_step $net] kind object
    if {$kind ne "flop"} {
      if {$kind eq "port"} {
        set end $object
      }
      break
    }
    incr length
    dict incr scan_flops [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  if {$length > 0} {
    incr stitched
    result [expr {$end ne "" && $length <= $max_chain}] "$port reaches [expr {$end eq "" ? "no scan output" : $end}] through $length flops (limit $max_chain)"
  }
}
if {$stitched} {
  set loose 0
  set twice 0
  dict for {name count} $scan_flops {
    if {$count == 0} { incr loose }
    if {$count > 1} { incr twice }
  }
  result [expr {$loose == 0 && $twice == 0}] "every scan flop on exactly one chain ($loose on none, $twice on several)"
} else {
  puts "  note  scan chains are not stitched"
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
