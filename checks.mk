# Project checks of the targets that sign-off does not measure

.PHONY: checks checks-cases

# Latest built stage of a level, as a path without its extension
CHECK_STAGES = eco final route cts place floorplan
latest_stage = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard build/$(1)/$(stage)/$(1).def),build/$(1)/$(stage)/$(1))))
CHECK_SLICE ?= $(call latest_stage,ipp_slice)
CHECK_TOP ?= $(call latest_stage,ipp_top)
CHECK_OUT ?= build/checks

# The slice outline that the top's flow reads
CHECK_SLICE_LEF ?= $(firstword $(wildcard build/ipp_slice/final/ipp_slice.lef) build/ipp_slice/abstract/ipp_slice.lef)

# Sign-off reports whose drops the IR budget adds
CHECK_IR_TOP ?= build/signoff/ipp_top/report.json
CHECK_IR_SLICE ?= build/signoff/ipp_slice/report.json
# Powers of the workloads, where the heavier one scales the drops
CHECK_IR_POWER ?=

# The committed spine pin order must be what the final layouts give now;
# $(1) is the committed copy. Its title names the layouts that it was
# written from, so layouts of another release compare with a CHECK_SPINE_COMPARE
# that leaves the title out.
CHECK_SPINE_TOP ?= build/ipp_top/eco
CHECK_SPINE_COMPARE ?= cmp
spine_fresh = $(CHECK_OUT)/spine_pins.txt
spine_compare = python3 scripts/spine_pins.py --lef $(CHECK_SLICE_LEF) --def $(CHECK_SPINE_TOP)/ipp_top.def \
  --netlist $(CHECK_SPINE_TOP)/ipp_top.v -o $(spine_fresh) > /dev/null && $(CHECK_SPINE_COMPARE) $(spine_fresh) $(1)
CHECK_SPINE_COMMITTED ?= doc/spine_pins.txt
spine_current = mkdir -p $(CHECK_OUT) && $(call spine_compare,$(CHECK_SPINE_COMMITTED))

# The slice's floorplan and the top's feed points of the release checked
CHECK_PLAN ?= build/ipp_slice/floorplan
CHECK_PLACED ?= build/ipp_slice/place
CHECK_FLOW_CONFIG ?= flow/ipp_slice/config.mk
CHECK_SOURCES ?= build/ipp_top/floorplan/supply_sources.toml
CHECK_COMMON ?= signoff/ipp_top.common.toml

# Run one check and go on after a failure. The TAP's own flops stand off the
# chains by design, and spare flops (spare_*) must stand off them.
check_run = echo "checks: $(1)"; $(1) || status=1;

checks:
	@status=0; \
	echo "checks: ipp_slice at $(or $(CHECK_SLICE),no built stage), ipp_top at $(or $(CHECK_TOP),no built stage)"; \
	$(call check_run,python3 scripts/count_cells.py $(CHECK_SLICE).def --slvt-limit 28) \
	$(call check_run,python3 scripts/count_cells.py $(CHECK_TOP).def --slvt-limit 28 --block ipp_slice=$(CHECK_SLICE).def) \
	$(call check_run,python3 scripts/check_floorplan.py --floorplan $(CHECK_PLAN)/floorplan.json \
	  --start $(CHECK_PLAN)/ipp_slice.def --placed $(CHECK_PLACED)/ipp_slice.def \
	  --config $(CHECK_FLOW_CONFIG) --lef $(LEFS)) \
	$(call check_run,python3 scripts/check_channels.py $(CHECK_TOP).def --lef $(CHECK_SLICE_LEF)) \
	$(call check_run,python3 scripts/check_chains.py $(CHECK_SLICE).v --chains 1) \
	$(call check_run,python3 scripts/check_chains.py $(CHECK_TOP).v --chains 8 --block ipp_slice=$(CHECK_SLICE).v \
	  --off-chain u_tap) \
	$(call check_run,python3 scripts/splice_sources.py $(CHECK_SOURCES) $(CHECK_COMMON) --check) \
	$(CHECK_EXTRA) \
	$(call check_run,python3 scripts/check_port_skew.py $(FLAT_OUT)/func.slow.port_registers.txt $(FLAT_OUT)/func.fast.port_registers.txt) \
	$(call check_run,python3 scripts/check_ir_budget.py $(CHECK_IR_TOP) $(CHECK_IR_SLICE) $(if $(CHECK_IR_POWER),--power $(CHECK_IR_POWER))) \
	$(call check_run,$(spine_current)) \
	if [ $$status -ne 0 ]; then echo "checks: FAIL"; exit 1; fi; \
	echo "checks: PASS"

# Each bad case must fail on its figure (status 1), not on reading its input
CHECK_CASES = tests/cases/checks
check_case = echo "checks: $(1)"; $(1); test $$? -eq 1 || { echo "checks: the case above did not fail on its figure"; status=1; };

checks-cases:
	@status=0; \
	$(call check_case,python3 scripts/count_cells.py $(CHECK_CASES)/slvt_over.v --slvt-limit 28) \
	$(call check_case,python3 scripts/check_channels.py $(CHECK_CASES)/channels_wide.def --lef $(CHECK_CASES)/channels_block.lef) \
	$(call check_case,python3 scripts/check_chains.py $(CHECK_CASES)/chains_unbalanced.v --chains 2 \
	  --block mini_slice=$(CHECK_CASES)/chains_block.v --off-chain tap_flop) \
	$(call check_case,python3 scripts/check_chains.py $(CHECK_CASES)/chains_spare_stitched.v --chains 2 \
	  --block mini_slice=$(CHECK_CASES)/chains_block.v --off-chain tap_flop) \
	$(call check_case,python3 scripts/check_chains.py $(CHECK_CASES)/chains_flop_unchained.v --chains 2 \
	  --block mini_slice=$(CHECK_CASES)/chains_block.v --off-chain tap_flop) \
	$(call check_case,python3 scripts/check_window.py $(CHECK_CASES)/mbist_window_late.log) \
	$(call check_case,python3 scripts/check_port_skew.py $(CHECK_CASES)/port_registers_skewed.txt) \
	$(call check_case,python3 scripts/check_ir_budget.py $(CHECK_CASES)/ir_top_high.json $(CHECK_CASES)/ir_slice.json) \
	$(call check_case,mkdir -p $(CHECK_OUT) && $(call spine_compare,$(CHECK_CASES)/spine_pins_stale.txt)) \
	exit $$status
