# Before the final report

# Give M8 and M9 the extraction rules' sheet resistance (ohm/um at their
# width). The platform leaves them without, which stops the drop analysis
# with PSM-0021.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename a net that carries a port's name but is no longer on that port.
# The written netlist would name that net as the port, which then had two
# drivers and shorted a chain's last register to its old tie (runs/r18).
# The chains now remove the tie and buffer behind each scan_out port, so
# this is a guard and should find nothing.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_off_port"
    puts "final report: net $name is not on its port, renamed ${name}_off_port"
  }
}
