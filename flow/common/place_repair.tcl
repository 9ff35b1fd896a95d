# Setup repair before legalization

# Repair setup at the slow corner now; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup

# Tie the new buffers to the supply nets, since repair adds them unconnected
global_connect
