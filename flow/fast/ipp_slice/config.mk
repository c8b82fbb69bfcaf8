# Slice layout settings, 1.2 GHz grade

FAST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 2.0's die, macro arrangement, grid and spares
include $(FAST_DIR)/../../compact/ipp_slice/config.mk
