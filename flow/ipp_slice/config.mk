# Slice layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = ipp_slice
export DESIGN_NICKNAME = ipp_slice
export PLATFORM = asap7

# Synthesis is the project's own step; the flow starts from its netlist
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/ipp_slice.v
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Flavours, LVT first so that taps, ties and hold buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# Setup at the slow corner, hold at both
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_256x32 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan from flow/floorplan_slice.py
export FLOORPLAN_DATA = $(FLOW_BUILD)/floorplan/floorplan.tcl
-include $(FLOW_BUILD)/floorplan/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_scan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/floorplan_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/floorplan_taps.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan_pdn.tcl

# Slices route on M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_scan.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree: macros join the register tree afterwards, and timing repair
# follows in the hook, once the constraints see the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_sram_attach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# Routing: hold is repaired once more, alone, on the global routes
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl

export SKIP_REPORT_METRICS = 1
