# Before the clock tree

# Estimate signal and clock wires on M6, which the top's long nets and the
# clock trunk take over the partitions
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Drop the bypass fences. Their flops are placed, and the clock buffers
# that the tree puts among them join no group, so the fenced channels would
# refuse them at legalization (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$block getGroups] {
    if {[$group getRegion] eq $region} {
      odb::dbGroup_destroy $group
    }
  }
  odb::dbRegion_destroy $region
  puts "cts pre: fence $name removed"
}

# Take the partitions' clock pins off the clock net, so that the tree
# builder sizes its tree for the top's registers alone. In the views of
# placed partitions each clock pin carries its whole unbuffered clock net,
# about 1.1 pF, and the tree built with them brought the pins 0.3 to 2.1 ns
# after the registers. The pins go back on the tree after it is built,
# each through a driver of its own (clock_balance.tcl).
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} continue
  lappend ::partition_clock_pins [$inst getName]
  $iterm disconnect
}
puts "cts pre: clock pins of [join $::partition_clock_pins {, }] held back"
