# Partition black boxes

foreach partition $::env(SYNTH_BLACKBOXES) {
  # Give the black box a cost, which hierarchical synthesis asks of every module.
  rtlil::set_attr -mod -uint $partition gate_cost_equivalent 1

  # Remove the localparams and genvars that slang copies onto a black box
  # instance. They are no parameters of the partition, and the netlist
  # reader rejects them.
  set instances "$::env(DESIGN_NAME)/t:$partition"
  set listing [tee -q -s result.string dump $instances]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $listing] {
    setparam -unset $name $instances
  }
  puts "synth: $partition kept as a black box"
}
