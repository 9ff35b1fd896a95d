# Repeaters and setup repair

source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# add repeaters to the long nets
repair_design -max_wire_length 300 -verbose

# Legalize the repeaters before timing them. They were put down on the
# straight line between their pins, often over a partition, and the nearest
# free row can be a strip up to 60 um away, beyond the placer's default reach.
detailed_placement -max_displacement {3000 250}
estimate_parasitics -placement

# repair setup now; hold waits for the clock tree
repair_timing_helper -setup

# tie the new buffers to the supply nets
global_connect
