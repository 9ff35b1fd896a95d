# Action-data unit

export DESIGN_NAME = imem_adu
export DESIGN_NICKNAME = imem_adu

include $(dir $(DESIGN_CONFIG))/../common/common.mk

# Keep every module, so that the west and east broadcast registers stay two
# sets. Flattening merges them into one set between the two edges.
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Outline: 1481 sites by 309 rows, rows inset by four sites, one row at the
# south edge and two at the north edge. The height is the largest whole
# number of rows within the 6,738 um2 outline at RTL freeze. The unit hangs
# from the north strip and leaves the middle column below it to the top's
# register block. With one row at the north edge the top rail was VSS, whose
# M5 straps stop a row short of the north pins, so that rail hung from the
# two straps at the unit's sides and dropped 5.98% (runs/r20).
export DIE_AREA = 0 0 79.974 84.24
export CORE_AREA = 0.216 0.27 79.758 83.70

export PLACE_DENSITY = 0.62

# Hold the north band below full density in global placement. The table
# results enter there, and their registers take about 2,600 hold buffers
# after the clock tree, which filled the band and overflowed global route.
export NORTH_BAND_HEIGHT ?= 12.0
export NORTH_BAND_DENSITY ?= 50
export PRE_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/north_band.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/north_band_release.tcl
