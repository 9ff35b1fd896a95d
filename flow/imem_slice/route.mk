# Instruction slice from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk
include $(dir $(DESIGN_CONFIG))/../common/route.mk

# Clock the SRAMs ahead of the registers (ps at SS), which hold on their
# inputs needs more than setup
export SRAM_CLOCK_LEAD = 80

# Bound the detailed router, which the slice's congestion keeps from
# converging, so that the pass reaches GDS and reports what is left
export DETAILED_ROUTE_END_ITERATION = 10
