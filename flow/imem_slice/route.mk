# Instruction slice from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk
include $(dir $(DESIGN_CONFIG))/../common/route.mk

# Clock the SRAMs ahead of the registers (ps at SS), which hold on their
# inputs needs more than setup
export SRAM_CLOCK_LEAD = 80

# Bound the detailed router to its first pass, and repair no antennas after
# it, which would route again. The slice's congestion keeps the router from
# converging, and the first full pass must reach GDS in the time it has; the
# violations it leaves are counted and listed.
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
