# Partition flow settings

export PLATFORM = asap7
SOURCE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_COMMON := $(SOURCE_ROOT)/flow/common
FLOW_LEVEL := $(SOURCE_ROOT)/flow/$(DESIGN_NAME)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(SOURCE_ROOT)/,$(shell cat $(SOURCE_ROOT)/rtl/files.txt))
export SDC_FILE = $(SOURCE_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Port driver named by the SDC; the dont-use list keeps RVT out of the netlist
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(DRIVER_LIB_SLOW)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# Corners after synthesis, with the SRAM's typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DRIVER_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DRIVER_LIB_FAST)

# Floorplan. The pin script goes in as FOOTPRINT_TCL, which ORFS sources
# right after the outline is made and which keeps its own pin placer away.
export FOOTPRINT_TCL = $(FLOW_LEVEL)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/taps.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/supply_pads.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_COMMON)/place_repair.tcl
