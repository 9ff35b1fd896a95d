# Scan flop swap and chains

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops stay plain and out of the chains
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

# Find a port's net, making one if the port drives nothing yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap DFFHQN for its SDFH twin, keeping name and nets
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {$exclude ne "" && [regexp $exclude $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  lappend flops [list $name $scan_inst]
}
puts "scan: swapped [llength $flops] flops, kept $kept synchronizer flops plain"

# Tie every scan enable to the port
set scan_enable [port_net $block scan_en]
foreach flop $flops {
  [[lindex $flop 1] findITerm SE] connect $scan_enable
}

# Stitch chains in name order, split evenly over the scan ports
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
if {$chains == 0} {
  error "no scan_in ports"
}
set flops [lsort -dictionary -index 0 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set net [port_net $block "scan_in\[$chain\]"]
  for {set k $first} {$k <= $last} {incr k} {
    set inst [lindex $flops $k 1]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$k"]
      [$inst findITerm QN] connect $net
    }
  }

  # Move the scan output off its tie cell and onto the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
  puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [expr {$last - $first + 1}] flops"
}
