# Before the clock tree

# Estimate signal and clock wires on M6, which the top's long nets and the
# clock trunk take over the partitions
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
