# Zeolite-IMEM top from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk

# Clock tree. The partitions' clock pins are off the net while it is built
# and are balanced afterwards. The builder must count the trees behind the
# register map's clock gates: with -no_insertion_delay it took each gate's
# clock pin for a register, and the registers behind the response gate came
# 300 ps after their scan neighbours. Timing repair runs after the SDC has
# been read again, because the port budgets follow the tree.
export PRE_CTS_TCL = $(FLOW_LEVEL)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LEVEL)/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M6
export HOLD_SLACK_MARGIN = 5
export REPAIR_BUFFER_PERCENT = 30
export CLOCK_BALANCE_TOLERANCE = 8
# Set to 1 once the partitions' views come from routed databases
export PARTITION_INPUT_HOLD = 0

# Global route. Repair at global route is left out: its incremental
# reroute of the die-wide nets had not ended after 20 minutes on a
# partition, and the repair after the tree already works at both corners.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/corridor.tcl
# The route must converge. With overflow left, the stock script's
# incremental route after power recovery stops (GRT-0116), and detailed
# route refuses a database that kept no routes. A round took about 2.3
# minutes on the top of r11.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route, stopped after 10 iterations so that a run with markers
# left still reaches the GDS and shows them
export DETAILED_ROUTE_END_ITERATION = 10

# Final report and GDS. The partitions have no GDS of their own yet.
export PRE_FINAL_REPORT_TCL = $(FLOW_LEVEL)/final_report.tcl
export GDS_ALLOW_EMPTY = imem_slice|imem_adu|fakeram.*
export SKIP_REPORT_METRICS = 1
