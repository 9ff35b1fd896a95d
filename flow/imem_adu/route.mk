# Action-data unit from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk
include $(dir $(DESIGN_CONFIG))/../common/route.mk

# Mean insertion delay at SS (ps), raised to the slice's tree
export CLOCK_INSERTION_DELAY = 356
