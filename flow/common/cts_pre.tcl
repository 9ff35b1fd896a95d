# Before the clock tree

source [file join [file dirname [info script]] scan_chains.tcl]

# Estimate clock wires on the layer that carries the tree, since the
# platform's clock figure is 2.7 times the resistance of M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAM clock pins off the clock net, so that the tree builder keeps
# them out of its macro tree; they go back onto register leaves afterwards
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
