# After global placement

source [file join [file dirname [info script]] port_buffers.tcl]

# stitch the chains by location
source [file join [file dirname [info script]] chains.tcl]
