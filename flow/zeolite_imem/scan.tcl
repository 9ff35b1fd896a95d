# Top scan flop swap and chains

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizers' flops stay plain and out of the chains
set exclude {u_(req|ack)_sync}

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

# Name the clock port behind a clock pin, through clock gates
proc clock_domain {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm CLK] getNet]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
  return ""
}

# Swap DFFHQN for its SDFH twin, keeping name and nets
set domains {clk {} cfg_clk {}}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[regexp $exclude $name]} {
    incr kept
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $domain]} {
    error "flop $name has no clock port behind it"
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
  dict lappend domains $domain [list $name $scan_inst]
}
puts "scan: swapped [llength [dict get $domains clk]] clk and [llength [dict get $domains cfg_clk]] cfg_clk flops, kept $kept synchronizer flops plain"

# Tie every scan enable to the port
set scan_enable [port_net $block scan_en]
dict for {domain flops} $domains {
  foreach flop $flops {
    [[lindex $flop 1] findITerm SE] connect $scan_enable
  }
}

# The partitions own the low chains; the top's clk chains follow, and the
# last chain carries the cfg_clk flops alone
set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set cfg_chain [expr {$ports - 1}]
set clk_chains 3
set plan [list clk [expr {$cfg_chain - $clk_chains}] $clk_chains cfg_clk $cfg_chain 1]

# Stitch each domain's chains in name order, split evenly
foreach {domain base count} $plan {
  set flops [lsort -dictionary -index 0 [dict get $domains $domain]]
  set total [llength $flops]
  for {set offset 0} {$offset < $count} {incr offset} {
    set chain [expr {$base + $offset}]
    set first [expr {$offset * $total / $count}]
    set last [expr {($offset + 1) * $total / $count - 1}]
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
    puts "scan: chain $chain ($domain) from scan_in\[$chain\] to scan_out\[$chain\], [expr {$last - $first + 1}] flops"
  }
}
