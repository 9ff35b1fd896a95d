# Partition settings from the clock tree on

# Clock tree. Timing repair runs in the post-tree script, after the SDC has
# been read again, because the port budgets follow the tree.
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5
export HOLD_SLACK_MARGIN = 5
export REPAIR_BUFFER_PERCENT = 30

# Repair slew at global route with 10% to spare. Routed wires of u_adu
# came out up to 9.4 ps (3%) over the estimate's repaired slews (runs/r08).
export SLEW_MARGIN = 10
