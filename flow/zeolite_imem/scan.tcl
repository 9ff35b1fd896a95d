# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizers' flops stay plain and out of the chains
set exclude {u_(req|ack)_sync}

source [file join [file dirname [info script]] scan_nets.tcl]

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

# Tie every scan enable to the port. The chains are stitched by location
# after global placement (chains.tcl), so scan inputs stay open until then.
set scan_enable [port_net $block scan_en]
dict for {domain flops} $domains {
  foreach flop $flops {
    [[lindex $flop 1] findITerm SE] connect $scan_enable
  }
}
