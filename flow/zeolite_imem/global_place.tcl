# Fences and port buffers

source [file join [file dirname [info script]] fences.tcl]

# Buffer every input and output except the clocks. The flow sets its
# dont-use list only after this hook, so it is set here first, or the buffers
# would be hold cells.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
global_connect
