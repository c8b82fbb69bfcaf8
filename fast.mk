# Release 2.1: a 1.2 GHz speed grade of the compact die

# The grade's period, in ps, from its constraints
FT_PERIOD_TCL = constraints/fast/ipp_slice/period.tcl constraints/fast/ipp_top/period.tcl
FT_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9][0-9]*\) *$$/\1/p' $(firstword $(FT_PERIOD_TCL)))
FT_PERIOD_NS = $(shell python3 -c "print($(FT_PERIOD_PS) / 1000)")

# Release 1.2's patched sources on release 2.0's die, with the grade's
# constraints, and settings in flow/fast/LEVEL over release 2.0's
ifeq ($(VARIANT),fast)
VARIANT_SOURCES = $(addprefix $(CP_SRC_$(LEVEL))/,$(shell cd $(CP_SRC_$(LEVEL)) 2>/dev/null && python3 $(CURDIR)/scripts/design_files.py $(LEVEL)))
VARIANT_DIRS = flow/compact/$(LEVEL) $(VARIANT_DIR)
# The output budget mover that both levels' tree hooks and the top's ECO read
VARIANT_CTS_INPUTS = flow/fast/cts_port_budget.tcl
VARIANT_FLOORPLAN_INPUTS = $(FLOW_CONFIG) flow/compact/$(LEVEL)/config.mk $(CP_FLOORPLAN_INPUTS_$(LEVEL)) \
  $(filter-out $(foreach dir,$(VARIANT_DIRS),$(foreach stage,place cts route final eco report write trace trial,$(dir)/$(stage)%)),\
  $(wildcard $(addsuffix /*.tcl,$(VARIANT_DIRS))))
VARIANT_FLOORPLAN = $(CP_FLOORPLAN_$(LEVEL))
VARIANT_FLOORPLAN_VALUES = $(if $(filter ipp_slice,$(LEVEL)),"$(CP_SLICE_DIE)")
CONSTRAINTS_DIR = constraints/fast/$(LEVEL)
FLAT_ROOT = $(FT_FLAT_ROOT)
# The top's session reads the slices' port paths from their timing views,
# which on the first layouts at 833 ps read up to 40 ps better than flat
# timing of both levels (dsc_data[75] into slice 0: +13.9 ps there, -26.2 ps
# flat), so its ECO repairs setup to a margin that covers that
override ECO_SETUP_MARGIN = 40
ECO_SCRIPT = flow/fast/$(LEVEL)/eco.tcl
# Pad shift-mode hold first, so that the functional repair after it mends
# the setup that the padding costs (hold buffers before the long wires into
# slices 0 and 4 took 15 ps from the descriptor inputs on the third layout)
ECO_ORDER = shift func
# Flat timing counts the output budgets as sign-off's timer does
FLAT_SCRIPT = flow/fast/flat_timing.tcl
# Release 2.0's stage check, which knows its spare flops
CHECK_STAGE_TCL = flow/compact/check_stage.tcl
endif

.PHONY: fast-sources release-2.0-check release-2.0-slice-check fast-flat-root

# runs/release-2.0.sha256 holds the checksums of release 2.0's netlists, DEF,
# SPEF, slice LEF and Liberty, written by sha256sum over the files of release
# 2.0's release run from commit 46f14a8 (runs/release-2.0.rst). The top now
# takes the mends, so the whole check holds only up to commit 545afc7; the
# slice, which the mends leave alone, must still rebuild byte for byte.
release-2.0-check:
	sha256sum --strict -c runs/release-2.0.sha256

release-2.0-slice-check:
	grep '  build/ipp_slice_compact/' runs/release-2.0.sha256 | sha256sum --strict -c

# Design files of the grade: release 1.2's for the slice and release 1.2's
# with the mends for the top, with clk's period and target from the grade's
# constraints and the grade's flow settings
FT_DIR = build/fast
FT_DESIGNS = $(FT_DIR)/design.json $(FT_DIR)/designs/ipp_slice.json
FT_SOURCE_DIR = build/srcfirst
$(FT_DESIGNS) &: $(FT_SOURCE_DIR)/designs/ipp_slice.json $(MD_DIR)/design.json $(FT_PERIOD_TCL) scripts/fast_design.py
	python3 scripts/fast_design.py --period $(FT_PERIOD_TCL) --source $(FT_SOURCE_DIR) --top-source $(MD_DIR) \
	  --out $(FT_DIR)

fast-sources: $(FT_DESIGNS)

# Flat timing reads the top's constraints from constraints/ipp_top below its
# working folder, so the grade runs it from a folder whose
# constraints/ipp_top is the grade's own and whose flow is the project's
FT_FLAT_ROOT = $(CURDIR)/$(FT_DIR)/flat-root
fast-flat-root:
	mkdir -p $(FT_FLAT_ROOT)/constraints
	ln -sfn $(CURDIR)/constraints/fast/ipp_top $(FT_FLAT_ROOT)/constraints/ipp_top
	ln -sfn $(CURDIR)/flow $(FT_FLAT_ROOT)/flow

# The top's ECO times both levels flat first
build/ipp_top_fast/eco/ipp_top.def: | fast-flat-root

# The trial: both levels synthesized and placed at the grade's period, with
# every setup endpoint within the period's loss (909 - 833 = 76 ps) of
# failing listed and classed
.PHONY: fast-trial fast-trial-report fast-trial-level
FT_TRIAL = build/fast-trial
FT_TRIAL_SLACK = 76
fast-trial: fast-sources
	$(MAKE) LEVEL=ipp_slice VARIANT=fast place
	$(MAKE) LEVEL=ipp_top VARIANT=fast place
	$(MAKE) fast-trial-report

fast-trial-report:
	mkdir -p $(FT_TRIAL)
	for level in ipp_slice ipp_top; do $(MAKE) --no-print-directory LEVEL=$$level VARIANT=fast fast-trial-level || exit 1; done

fast-trial-level:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fast/trial_report.tcl RUN_LOG_NAME_STEM=trial VIEW_STAGE=3_place \
	  TRIAL_SLACK_MAX=$(FT_TRIAL_SLACK) TRIAL_OUT=$(CURDIR)/$(FT_TRIAL)/$(LEVEL).endpoints.txt \
	  > $(FT_TRIAL)/$(LEVEL).log 2>&1 || { tail -20 $(FT_TRIAL)/$(LEVEL).log; exit 1; }
	grep '^trial: ' $(FT_TRIAL)/$(LEVEL).log
	python3 scripts/count_cells.py $(BUILD)/place/$(LEVEL).def --slvt-limit 28 | tee $(FT_TRIAL)/$(LEVEL).cells.txt
	python3 scripts/trial_summary.py $(FT_TRIAL)/$(LEVEL).endpoints.txt --steps 0 25 50 $(FT_TRIAL_SLACK) --worst 20 \
	  | tee $(FT_TRIAL)/$(LEVEL).summary.txt

include fast_checks.mk
include fast_power.mk

# The grade's chain of the release run: its layouts, whole sign-off runs and
# the project's checks
.PHONY: signoff-fast
signoff-fast:
	@$(call step,$(MAKE) fast-sources)
	@$(call step,$(MAKE) LEVEL=ipp_slice VARIANT=fast final views)
	@$(call step,$(MAKE) LEVEL=ipp_top VARIANT=fast eco)
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_slice_fast.toml $(SIGNOFF_ARGS))
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_top_fast.toml $(SIGNOFF_ARGS))
	@$(call step,$(MAKE) flat-fast)
	@$(call step,$(MAKE) far-ports-fast routed64-fast power-fast)
	@$(call step,$(MAKE) checks-fast checks-fast-cases proofs-fast handoff-fast)
include fast_trace.mk
