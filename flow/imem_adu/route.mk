# Action-data unit from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk
include $(dir $(DESIGN_CONFIG))/../common/route.mk

# Mean insertion delay at SS (ps), raised to the slice's tree
export CLOCK_INSERTION_DELAY = 356

# Global route adjustment of M2-M5 (the platform's is 0.25)
export GLOBAL_ROUTE_ADJUSTMENT = 0.15
