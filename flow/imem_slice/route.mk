# Instruction slice from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk
include $(dir $(DESIGN_CONFIG))/../common/route.mk

# Clock the SRAMs ahead of the registers (ps at SS), which hold on their
# inputs needs more than setup
export SRAM_CLOCK_LEAD = 80

# Repair no antennas after detailed routing. The kit has no diode cell, so
# each repair round found nothing to insert and only routed again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Stop the detailed router after its second pass (iterations 0 and 1), so
# that the first full pass reaches GDS in the time it has. The global route
# still leaves overflow (runs/r13), the third pass took the violations
# only from 54,796 to 52,111 at 25 minutes a pass on 12 threads, and the
# violations left are counted.
export DETAILED_ROUTE_END_ITERATION = 1
