# Derivative slice layout settings

COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_DIR)/../../ipp_slice/config.mk

# Spare clusters once the cells are legal, so that repair and the chain
# leave them alone
export POST_DETAIL_PLACE_TCL = $(COMPACT_DIR)/place_spares.tcl
export SPARE_SHARE = 1.0
export SPARE_CHANNELS = 1
