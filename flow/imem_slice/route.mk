# Instruction slice from the clock tree on

include $(dir $(DESIGN_CONFIG))/config.mk
include $(dir $(DESIGN_CONFIG))/../common/route.mk
