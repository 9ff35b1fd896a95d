# Pin order of the top

proc fail {message} {
  puts "PIN_ORDER FAIL: $message"
  exit 1
}

# Read a database, or a DEF with the kit's technology
if {![info exists ::env(ODB)] || ![info exists ::env(OUT)]} {
  fail "give the database as ODB and the listing as OUT"
}
if {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
if {[string match *.def $::env(ODB)]} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_def $::env(ODB)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "pin_order: %s, die %.3f x %.3f um, from %s" $design $die_width $die_height $::env(ODB)]

# Find the side, layer and centre of every signal port
set problems {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set sides {}
  if {[$box xMin] <= [$die xMin]} {lappend sides west}
  if {[$box xMax] >= [$die xMax]} {lappend sides east}
  if {[$box yMin] <= [$die yMin]} {lappend sides south}
  if {[$box yMax] >= [$die yMax]} {lappend sides north}
  if {[llength $sides] != 1} {
    set where [expr {[llength $sides] == 0 ? "off the die edge" : "in the corner [join $sides -]"}]
    lappend problems [format "%s is %s, at (%.3f, %.3f) um" $name $where \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    continue
  }
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict set ports $name [dict create bus $bus bit $bit side [lindex $sides 0] layer $layer \
    x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "pin_order: [dict size $ports] signal ports with a pin on one edge, [llength $problems] without"

# Group the ports as the requirements place them
proc ports_of {pattern} {
  set names {}
  dict for {name port} $::ports {
    if {[string match $pattern [dict get $port bus]]} {
      lappend names $name
    }
  }
  return $names
}
proc by_bit {a b} {
  expr {[dict get $::ports $a bit] - [dict get $::ports $b bit]}
}
proc by_x {a b} {
  expr {[dict get $::ports $a x] - [dict get $::ports $b x]}
}
set alu_ports [lsort -command by_bit [ports_of alu_ctl]]
set register_ports [lsort -command by_x [ports_of reg_*]]
set table_ports [lsort -command by_x [ports_of tr_*]]
set bypass_in_ports [lsort -command by_bit [ports_of byp_in]]
set bypass_out_ports [lsort -command by_bit [ports_of byp_out]]
set groups [list alu_ctl south $alu_ports reg_* north $register_ports tr_* north $table_ports \
  byp_in west $bypass_in_ports byp_out east $bypass_out_ports]
foreach {pattern side names} $groups {
  if {[llength $names] == 0} {
    lappend problems "$design has no port $pattern"
  }
  foreach name $names {
    if {[dict get $ports $name side] ne $side} {
      lappend problems "$name is on the [dict get $ports $name side] edge, not the $side edge"
    }
  }
}

# Check that every ALU lies east of the one before it, ALU 0 at the west
set alus {}
foreach name $alu_ports {
  set alu [expr {[dict get $ports $name bit] / 32}]
  set x [dict get $ports $name x]
  if {![dict exists $alus $alu]} {
    dict set alus $alu [list $x $x]
  }
  lassign [dict get $alus $alu] west east
  dict set alus $alu [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
}
set previous ""
foreach alu [lsort -integer [dict keys $alus]] {
  if {$previous ne "" && [lindex [dict get $alus $alu] 0] <= [lindex [dict get $alus $previous] 1]} {
    lappend problems [format "alu_ctl of ALU %d starts at x %.3f um, not east of ALU %d, which ends at x %.3f um" \
      $alu [expr {[lindex [dict get $alus $alu] 0] / double($dbu)}] \
      $previous [expr {[lindex [dict get $alus $previous] 1] / double($dbu)}]]
  }
  set previous $alu
}
puts "pin_order: [dict size $alus] ALUs on the south edge"

# Check that the register port lies west of the table results
set register_east [lindex [lsort -integer [lmap name $register_ports {dict get $ports $name x}]] end]
set table_west [lindex [lsort -integer [lmap name $table_ports {dict get $ports $name x}]] 0]
if {$register_east ne "" && $table_west ne "" && $register_east >= $table_west} {
  lappend problems [format "the register port reaches x %.3f um, not west of the table results, which start at x %.3f um" \
    [expr {$register_east / double($dbu)}] [expr {$table_west / double($dbu)}]]
}

# Check that the bypass bits rise from south to north, bit 0 at the south
foreach names [list $bypass_in_ports $bypass_out_ports] {
  set previous ""
  foreach name $names {
    if {$previous ne "" && [dict get $ports $name y] <= [dict get $ports $previous y]} {
      lappend problems [format "%s at y %.3f um is not north of %s at y %.3f um" \
        $name [expr {[dict get $ports $name y] / double($dbu)}] \
        $previous [expr {[dict get $ports $previous y] / double($dbu)}]]
    }
    set previous $name
  }
}

# Report the problems and leave no listing behind
file delete -force $::env(OUT)
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  fail "$design, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
}

# Write the listing, the rest of the ports after the ordered groups
set listed {}
foreach {pattern side names} $groups {
  lappend listed {*}$names
}
set rest {}
foreach bus {clk rst_n cfg_clk cfg_rst_n scan_en test_mode scan_in scan_out} {
  lappend rest {*}[lsort -command by_bit [ports_of $bus]]
}
lappend rest {*}[lsort -dictionary [dict keys [dict remove $ports {*}$listed {*}$rest]]]
set file [open $::env(OUT) w]
puts $file [format "# pin order of %s from %s, die %.3f x %.3f um, positions are pin centres in um" \
  $design [file normalize $::env(ODB)] $die_width $die_height]
foreach name [concat $listed $rest] {
  set port [dict get $ports $name]
  puts $file [format "%-16s %-5s %-3s %10.3f %9.3f" $name [dict get $port side] [dict get $port layer] \
    [expr {[dict get $port x] / double($dbu)}] [expr {[dict get $port y] / double($dbu)}]]
}
close $file
puts "PIN_ORDER PASS: $design, [dict size $ports] ports written to $::env(OUT)"
