# Release 2.0: release 1.2's function on a compact die

# Builds of a variant go to folders of their own, with settings and hooks in
# flow/VARIANT/LEVEL beside the level's own
VARIANT ?=
VARIANT_SUFFIX = $(if $(VARIANT),_$(VARIANT))
VARIANT_DIR = flow/$(VARIANT)/$(LEVEL)
VARIANT_DIRS = $(VARIANT_DIR)
FLOW_CONFIG = $(if $(VARIANT),$(VARIANT_DIR),flow/$(LEVEL))/config.mk
SLICE_BUILD = build/ipp_slice$(VARIANT_SUFFIX)
CHECK_STAGE_TCL = $(if $(VARIANT),flow/$(VARIANT)/check_stage.tcl,flow/check_stage.tcl)

# Release 1.2's patched sources, which make srcfirst-sources writes, and for
# the top the same with the mends, which make mends-sources writes
CP_SRC = build/srcfirst/src
MD_DIR = build/mends
MD_SRC = $(MD_DIR)/src
CP_SRC_ipp_slice = $(CP_SRC)
CP_SRC_ipp_top = $(MD_SRC)
CP_SLICE_DIE = 96 88
CP_ARRANGEMENT = flow/compact/slice_arrangement.json
CP_TOP_GRID = flow/compact/top_grid.json
ifeq ($(VARIANT),compact)
VARIANT_SOURCES = $(addprefix $(CP_SRC_$(LEVEL))/,$(shell cd $(CP_SRC_$(LEVEL)) 2>/dev/null && python3 $(CURDIR)/scripts/design_files.py $(LEVEL)))
VARIANT_FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(CP_FLOORPLAN_INPUTS_$(LEVEL)) \
  $(filter-out $(foreach stage,place cts route final eco report write,$(VARIANT_DIR)/$(stage)%),$(wildcard $(VARIANT_DIR)/*.tcl))
VARIANT_FLOORPLAN = $(CP_FLOORPLAN_$(LEVEL))
VARIANT_FLOORPLAN_VALUES = $(if $(filter ipp_slice,$(LEVEL)),"$(CP_SLICE_DIE)")
endif
CP_FLOORPLAN_INPUTS_ipp_slice = flow/compact/floorplan_slice.py $(CP_ARRANGEMENT)
CP_FLOORPLAN_INPUTS_ipp_top = flow/compact/floorplan_top.py $(CP_TOP_GRID) flow/floorplan_top.py
CP_FLOORPLAN_ipp_slice = python3 flow/compact/floorplan_slice.py --die $(CP_SLICE_DIE) --arrangement $(CP_ARRANGEMENT) \
  --netlist $(NETLIST) --lef $(LEFS) --out $(BUILD)/floorplan
CP_FLOORPLAN_ipp_top = python3 flow/compact/floorplan_top.py --netlist $(NETLIST) --lef $(LEFS) \
  --slice-lef $(firstword $(filter %.lef,$(BLOCK_VIEWS_ipp_top))) --grid $(CP_TOP_GRID) --out $(BUILD)/floorplan

.PHONY: compact-sources compact-slice-plan check-compact-plan check-compact-plan-cases grid-trial grid-trial-maps

# The sources first, then any stage of a level by VARIANT=compact
compact-sources:
	$(MAKE) srcfirst-sources mends-sources

# The slice's plan, its check before placement, and the bad plans
CP_PLAN_NETLIST ?= build/ipp_slice_compact/synth/ipp_slice.v
CP_PLAN = build/ipp_slice_compact/plan
CP_PLAN_CASES = build/ipp_slice_compact/plan_cases
compact_plan_run = python3 flow/compact/floorplan_slice.py --die $(CP_SLICE_DIE) --arrangement $(1) \
  --netlist $(CP_PLAN_NETLIST) --lef $(LEFS) --out $(2)

compact-slice-plan:
	$(call compact_plan_run,$(CP_ARRANGEMENT),$(CP_PLAN))

check-compact-plan: compact-slice-plan
	python3 scripts/check_floorplan.py --plan-only --floorplan $(CP_PLAN)/floorplan.json --lef $(LEFS)

# Each bad arrangement must plan and then fail the check with status 1
check-compact-plan-cases:
	@status=0; \
	cases="$(wildcard flow/compact/cases/*.json)"; \
	test -n "$$cases" || { echo "compact plan cases: none found"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .json); out=$(CP_PLAN_CASES)/$$name; \
	  echo "compact plan cases: $$name"; \
	  rm -rf $$out; mkdir -p $$out; \
	  $(call compact_plan_run,$$case,$$out) > $$out/plan.log 2>&1 || { cat $$out/plan.log; \
	    echo "compact plan cases: $$name could not be planned"; status=1; continue; }; \
	  python3 scripts/check_floorplan.py --plan-only --floorplan $$out/floorplan.json --lef $(LEFS); \
	  result=$$?; \
	  if [ $$result -ne 1 ]; then echo "compact plan cases: $$name did not fail on its plan (status $$result)"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "compact plan cases: FAIL"; exit 1; fi; \
	echo "compact plan cases: every bad plan failed"

# The grid trial: the top's static drop on candidate outlines and grids, and
# the slice's on candidate outlines and straps, each scaled by the first
# die's sign-off drop. The last top case reads the derivative slice's views.
GRID_TRIAL = build/grid-trial
grid-trial:
	rm -rf $(GRID_TRIAL)
	$(MAKE) LEVEL=ipp_slice VARIANT=compact views
	python3 flow/compact/grid_trial.py flow/compact/grid_trial.json --out $(GRID_TRIAL)/top --jobs 3 --threads 4 --pnr $(PNR_EXE)
	python3 flow/compact/slice_trial.py flow/compact/grid_trial.json --out $(GRID_TRIAL)/slice --jobs 3 --threads 4 --pnr $(PNR_EXE)
include compact_checks.mk

# Pictures of the trial: where the top's straps lose power on the first die
# and on the derivative, and the derivative slice's drop with the first die's
# straps and with its own
grid-trial-maps:
	python3 scripts/grid_loss_map.py $(GRID_TRIAL)/top/first_die/VDD.current.csv --width M8=2.0 --width M9=2.2 \
	  --width M7=0.544 --size 501.228 248.13 --step 3.24 --zoom 2 --out runs/grid-loss-first-die.png
	python3 scripts/grid_loss_map.py $(GRID_TRIAL)/top/derivative/VDD.current.csv --width M8=2.0 --width M9=2.2 \
	  --width M7=0.544 --size 439.884 222.21 --step 3.24 --zoom 2 --out runs/grid-loss-derivative.png
	for case in s96x88_straps_5.4 s96x88_straps_2.7; do \
	  python3 scripts/drop_map.py --vdd $(GRID_TRIAL)/slice/$$case/drop/VDD.voltage.csv \
	    --vss $(GRID_TRIAL)/slice/$$case/drop/VSS.voltage.csv --limit 0.6 --step 1.0 --size 96 88 \
	    --out runs/slice-drop-$$case.png || exit 1; \
	done
