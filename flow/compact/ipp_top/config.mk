# Derivative top layout settings

COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The derivative slice's views, or its abstract before it is routed
SLICE_VIEWS_DIR ?= $(abspath $(COMPACT_DIR)/../../../build/ipp_slice_compact/final)
export SLICE_LEF ?= $(firstword $(wildcard $(abspath $(SLICE_VIEWS_DIR))/ipp_slice.lef) \
  $(abspath $(COMPACT_DIR)/../../../build/ipp_slice_compact/abstract/ipp_slice.lef))
include $(COMPACT_DIR)/../../ipp_top/config.mk

# Setup alone is repaired with the tree; hold waits for the global routes
export POST_CTS_TCL = $(COMPACT_DIR)/cts_trunk.tcl

# Spare clusters once the cells are legal and setup is repaired, one in each
# channel between slices and the rest spread over the top's rows
export POST_DETAIL_PLACE_TCL = $(COMPACT_DIR)/place_spares.tcl
export SPARE_SHARE = 1.0
export SPARE_CHANNELS = 1
