# Instruction slice

export DESIGN_NAME = imem_slice
export DESIGN_NICKNAME = imem_slice

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

include $(dir $(DESIGN_CONFIG))/../common/common.mk

# Outline: 4740 sites by 458 rows, rows inset by 4 sites and one row so
# that the edge rails stay inside the die
export DIE_AREA = 0 0 255.96 124.2
export CORE_AREA = 0.216 0.27 255.744 123.93
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

export PLACE_DENSITY = 0.60
