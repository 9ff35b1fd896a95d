# Before the final report

# Give M8 and M9 the extraction rules' sheet resistance (ohm/um at their
# width). The platform leaves them without, which stops the drop analysis
# with PSM-0021.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A net that carries a port's name but is no longer on that port: the
# chains moved each scan_out port off the net of its RTL tie, and where a
# buffer stood between the tie and the port, the old net kept the port's
# name. The netlist then named that net as the port, so the port had two
# drivers and shorted the chain's last register to the tie (runs/r18).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_off_port"
    puts "final report: net $name is not on its port, renamed ${name}_off_port"
  }
}
