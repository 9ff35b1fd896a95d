# Setup repair before legalization

# Repair setup at the slow corner now; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup

# Buffer the test controls. The SDC holds them constant, so repair skips
# them, and the top would then see one unbuffered pin of several pF.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Tie the new buffers to the supply nets, since repair adds them unconnected
global_connect
