# Top layout settings, 1.2 GHz grade

FAST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The grade slice's views, or its abstract before it is routed
SLICE_VIEWS_DIR ?= $(abspath $(FAST_DIR)/../../../build/ipp_slice_fast/final)
export SLICE_LEF ?= $(firstword $(wildcard $(abspath $(SLICE_VIEWS_DIR))/ipp_slice.lef) \
  $(abspath $(FAST_DIR)/../../../build/ipp_slice_fast/abstract/ipp_slice.lef))

# Release 2.0's die, bumps, grid, trunk and spares
include $(FAST_DIR)/../../compact/ipp_top/config.mk

# The trunk to the slices, with the output budgets moved to sign-off's
# reading before the tree's repair
export POST_CTS_TCL = $(FAST_DIR)/cts_trunk_budget.tcl

# Stitch each chain segment one clock net at a time, so that few scan hops
# cross between branches of the top's tree
export POST_GLOBAL_PLACE_TCL = $(FAST_DIR)/place_scan.tcl

# Timing repair on the global routes, then the slew and load limits
export POST_GLOBAL_ROUTE_TCL = $(FAST_DIR)/route_repair.tcl
