# Instruction slice

export DESIGN_NAME = imem_slice
export DESIGN_NICKNAME = imem_slice

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

include $(dir $(DESIGN_CONFIG))/../common/common.mk

# Outline: 4740 sites by 421 rows, rows inset by 4 sites and one row so
# that the edge rails stay inside the die. The height is the largest whole
# number of rows within the 29,281 um2 outline at RTL freeze.
export DIE_AREA = 0 0 255.96 114.21
export CORE_AREA = 0.216 0.27 255.744 113.94
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
# The macros' north and south edges carry no pins, so the band's rows
# reach them
export MACRO_ROWS_HALO_Y = 0.1

export PLACE_DENSITY = 0.60

# Hold the channels below full density in global placement, so that the
# merge and the read registers stay in the band and only the read data
# crosses each channel's mouth (runs/r19)
export CHANNEL_DENSITY ?= 30
export PRE_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/channels.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/placed.tcl
