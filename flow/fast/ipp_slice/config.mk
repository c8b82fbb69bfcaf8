# Slice layout settings, 1.2 GHz grade

FAST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 2.0's die, macro arrangement, grid and spares
include $(FAST_DIR)/../../compact/ipp_slice/config.mk

# Macro clock pins onto the register tree, with the output budgets moved to
# sign-off's reading before the tree's repair
export POST_CTS_TCL = $(FAST_DIR)/cts_attach_budget.tcl
