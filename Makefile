# Mousebird-IPP build

LEVEL ?= ipp_slice
RECIRC_DEPTH ?=
# Layouts repeat exactly only at the thread count they were made with, and the
# floorplan stamp holds it, so each level keeps its own
NUM_CORES_ipp_slice = 8
NUM_CORES_ipp_top = 4
NUM_CORES ?= $(NUM_CORES_$(LEVEL))
SYNTH_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth floorplan place cts route final eco views abstract image flat check equiv ci signoff signoff-first signoff-compact drop-maps release-1.2-check cell-counts clean FORCE
all: place

include tools/tools.mk
include compact.mk
include fast.mk
include checks.mk
include tools/sim.mk
include handoff.mk
include proofs.mk

BUILD = build/$(LEVEL)$(VARIANT_SUFFIX)
BUILD_DIR = $(CURDIR)/$(BUILD)
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD_DIR)/orfs/results/asap7/$(LEVEL)/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STAMP = python3 scripts/stamp.py

# Sources and the constraints that synthesis and layout share
SOURCES = $(or $(VARIANT_SOURCES),$(shell python3 scripts/design_files.py $(LEVEL)))
CONSTRAINTS_DIR ?= constraints/$(LEVEL)
FLOW_SDC ?= $(firstword $(wildcard $(CONSTRAINTS_DIR)/flow.sdc) $(CONSTRAINTS_DIR)/func.sdc)
# The RTL's own default holds unless RECIRC_DEPTH is given
PARAMETERS_ipp_slice = $(if $(RECIRC_DEPTH),RECIRC_DEPTH=$(RECIRC_DEPTH))
BLACKBOXES_ipp_top = ipp_slice
CLOCKS_ipp_slice = clk
CLOCKS_ipp_top = clk pclk tck

# Cells: three flavours at the slow corner, macros last
MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_128x64
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SLOW_LIBS = $(SLOW_CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that neither synthesis nor repair may pick: the platform's weak
# cells, scan flops and clock gates (placed on purpose only), and flops
# without a scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The stock flow, one stage at a time, on the layout tool of tools/tools.mk
ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -f $(FLOW_HOME)/Makefile
ORFS_ARGS = DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(BUILD_DIR)/orfs \
  FLOW_BUILD=$(BUILD_DIR) FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
ORFS = $(ORFS_MAKE) $(ORFS_ARGS)
ORFS_ECO = $(ORFS_MAKE) FLOW_VARIANT=eco $(ORFS_ARGS)

# Write a stage's DEF and netlist, then its timing report: $(1) stage, $(2) folder,
# $(3) the flow's variant if not the base one
define stage_views
	mkdir -p $(2)
	$(or $(3),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  VIEW_STAGE=$(1) VIEW_OUT=$(CURDIR)/$(2)/$(LEVEL) > /dev/null
	$(or $(3),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(1) \
	  VIEW_STAGE=$(1) VIEW_OUT=$(CURDIR)/$(2)/$(LEVEL) > /dev/null
	python3 scripts/count_cells.py $(2)/$(LEVEL).def --slvt-limit 28
	sed -n '1,12p' $(2)/$(LEVEL).timing.txt
endef

# Synthesis
NETLIST = $(BUILD)/synth/$(LEVEL).v
SYNTH_ENV = DESIGN_NAME=$(LEVEL) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SOURCES="$(SOURCES)" \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_SDC_DIR=/opt/signoff

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ --files $(SOURCES) $(wildcard $(dir $(FLOW_SDC))*) $(VARIANT_SYNTH_INPUTS) tools/synth.tcl tools/tools.mk scripts/design_files.py \
	  --values "$(PARAMETERS_$(LEVEL))" "$(DONT_USE)" "$(SLOW_LIBS)"

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTH_ENV) SYNTH_PARAMETERS="$(PARAMETERS_$(LEVEL))" SYNTH_OUT_DIR=$(BUILD_DIR)/synth \
	  SYNTH_NETLIST=$(BUILD_DIR)/synth/$(LEVEL).v $(synth_run) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 scripts/count_cells.py $@ --slvt-limit 28

synth: $(NETLIST)

# Cell counts at the accepted recirculation depths
cell-counts: FORCE
	for depth in 4 8 12; do \
	  out=$(BUILD_DIR)/depth/$$depth; rm -rf $$out; mkdir -p $$out; \
	  $(SYNTH_ENV) SYNTH_PARAMETERS="RECIRC_DEPTH=$$depth" SYNTH_OUT_DIR=$$out SYNTH_NETLIST=$$out/$(LEVEL).v \
	    $(synth_run) > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	  echo "RECIRC_DEPTH=$$depth"; python3 scripts/count_cells.py $$out/$(LEVEL).v; \
	done

# Floorplan: die, macros, pins, taps, grid and scan flops
FLOORPLAN_INPUTS = $(VARIANT_FLOORPLAN_INPUTS) flow/floorplan.py flow/floorplan_$(LEVEL:ipp_%=%).py flow/$(LEVEL)/config.mk \
  flow/write_views.tcl flow/report_timing.tcl flow/check_stage.tcl $(BLOCK_VIEWS_$(LEVEL)) \
  $(filter-out $(foreach stage,place cts route final eco report write,flow/$(LEVEL)/$(stage)%),$(wildcard flow/$(LEVEL)/*.tcl))

# The top places the slice by its final views once they exist, else by its abstract.
# SLICE_VIEWS_DIR may name a copy of the final views, which the top's flow reads too.
SLICE_VIEWS_DIR ?= $(SLICE_BUILD)/final
SLICE_FINAL_VIEWS = $(wildcard $(foreach view,.lef _slow.lib _fast.lib .gds,$(SLICE_VIEWS_DIR)/ipp_slice$(view)))
BLOCK_VIEWS_ipp_top = $(or $(SLICE_FINAL_VIEWS),$(SLICE_BUILD)/abstract/ipp_slice.lef)
ifeq ($(LEVEL),ipp_top)
$(SLICE_BUILD)/abstract/ipp_slice.lef: FORCE
	$(MAKE) LEVEL=ipp_slice $(if $(VARIANT),VARIANT=$(VARIANT)) abstract
endif

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha $(BLOCK_VIEWS_$(LEVEL)) FORCE
	@$(STAMP) $@ --files $(STAMPS)/synth.sha $(FLOORPLAN_INPUTS) --values "$(NUM_CORES)" "$(FLOW_HOME)" $(VARIANT_FLOORPLAN_VALUES)

$(BUILD)/floorplan/$(LEVEL).def: $(STAMPS)/floorplan.sha $(NETLIST) $(BLOCK_VIEWS_$(LEVEL))
	$(or $(VARIANT_FLOORPLAN),python3 flow/floorplan.py $(LEVEL) --netlist $(NETLIST) --lef $(LEFS) --out $(BUILD)/floorplan)
	rm -rf $(BUILD_DIR)/orfs && mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call stage_views,2_floorplan,$(BUILD)/floorplan)

floorplan: $(BUILD)/floorplan/$(LEVEL).def

# Placement, with the scan chain stitched after global placement
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	@$(STAMP) $@ --files $(STAMPS)/floorplan.sha $(wildcard flow/$(LEVEL)/place*.tcl $(if $(VARIANT),$(addsuffix /place*.tcl,$(VARIANT_DIRS))))

$(BUILD)/place/$(LEVEL).def: $(STAMPS)/place.sha $(BUILD)/floorplan/$(LEVEL).def
	$(ORFS) do-place
	$(call stage_views,3_place,$(BUILD)/place)
	$(PLACE_REPORTS_$(LEVEL))

# The top's port paths, drop estimate and stage DEFs after placement
PLACE_REPORTS_ipp_top = for script in write_defs report_ports report_drop; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ipp_top/$$script.tcl RUN_LOG_NAME_STEM=$$script > $(BUILD)/place/$$script.log 2>&1 \
	    || { tail -20 $(BUILD)/place/$$script.log; exit 1; }; done

place: $(BUILD)/place/$(LEVEL).def

# Clock tree
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@$(STAMP) $@ --files $(STAMPS)/place.sha $(wildcard flow/$(LEVEL)/cts*.tcl $(if $(VARIANT),$(addsuffix /cts*.tcl,$(VARIANT_DIRS)))) \
	  $(VARIANT_CTS_INPUTS)

$(BUILD)/cts/$(LEVEL).def: $(STAMPS)/cts.sha $(BUILD)/place/$(LEVEL).def
	$(ORFS) do-cts
	$(call stage_views,4_cts,$(BUILD)/cts)

cts: $(BUILD)/cts/$(LEVEL).def

# Routing
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	@$(STAMP) $@ --files $(STAMPS)/cts.sha $(wildcard flow/$(LEVEL)/route*.tcl $(if $(VARIANT),$(addsuffix /route*.tcl,$(VARIANT_DIRS))))

$(BUILD)/route/$(LEVEL).def: $(STAMPS)/route.sha $(BUILD)/cts/$(LEVEL).def
	$(ORFS) do-route
	$(call stage_views,5_route,$(BUILD)/route)

route: $(BUILD)/route/$(LEVEL).def

# Final database, GDS and netlist
$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	@$(STAMP) $@ --files $(STAMPS)/route.sha $(wildcard flow/$(LEVEL)/final*.tcl $(if $(VARIANT),$(addsuffix /final*.tcl,$(VARIANT_DIRS))))

$(BUILD)/final/$(LEVEL).def: $(STAMPS)/final.sha $(BUILD)/route/$(LEVEL).def
	$(ORFS) do-finish $(RESULTS)/6_final.gds
	$(call stage_views,6_final,$(BUILD)/final)
	cp $(RESULTS)/6_final.gds $(BUILD)/final/$(LEVEL).gds
	cp $(RESULTS)/6_final.spef $(BUILD)/final/$(LEVEL).spef
	cp $(RESULTS)/6_final.sdc $(BUILD)/final/$(LEVEL).sdc

final: $(BUILD)/final/$(LEVEL).def

# Timing ECO on the routed layout, where the level has one, in a flow variant
# of its own that the flow then finishes as usual. It repairs setup to
# ECO_SETUP_MARGIN (ps), pads the output ports that flat timing of the final
# layout finds short of ECO_HOLD_MARGIN (ps), and then pads hold in shift
# mode to ECO_SHIFT_HOLD_MARGIN (ps). The reasons for each figure are in the
# run record of the top's ECO.
ECO_HOLD_MARGIN = 10
ECO_SETUP_MARGIN = 10
ECO_SHIFT_HOLD_MARGIN = 15
ECO_RESULTS = $(BUILD_DIR)/orfs/results/asap7/$(LEVEL)/eco
ECO_SCRIPT ?= flow/$(LEVEL)/eco.tcl
ECO_ORDER ?= func shift
define eco_step_func
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FLAT_DIR=$(BUILD_DIR)/eco/flat > $(BUILD)/eco/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/eco/eco.log; exit 1; }

endef
define eco_step_shift
	touch $(ECO_RESULTS)/eco_none.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/$(LEVEL)/eco_shift.tcl RUN_LOG_NAME_STEM=eco_shift \
	  ECO_SHIFT_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/shift.sdc ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	  > $(BUILD)/eco/eco_shift.log 2>&1 || { tail -20 $(BUILD)/eco/eco_shift.log; exit 1; }

endef
$(STAMPS)/eco.sha: $(STAMPS)/final.sha FORCE
	@$(STAMP) $@ --files $(STAMPS)/final.sha $(wildcard flow/$(LEVEL)/eco*.tcl $(if $(VARIANT),$(addsuffix /eco*.tcl,$(VARIANT_DIRS)))) flow/flat_timing.tcl \
	  $(filter-out flow/flat_timing.tcl,$(FLAT_SCRIPT)) $(VARIANT_CTS_INPUTS) $(SLICE_VIEWS_DIR)/ipp_slice.v $(SLICE_VIEWS_DIR)/ipp_slice.spef \
	  --values "$(ECO_HOLD_MARGIN)" "$(ECO_SETUP_MARGIN)" "$(ECO_SHIFT_HOLD_MARGIN)" $(if $(subst func shift,,$(strip $(ECO_ORDER))),"$(ECO_ORDER)")

$(BUILD)/eco/$(LEVEL).def: $(STAMPS)/eco.sha $(BUILD)/final/$(LEVEL).def
	rm -rf $(BUILD)/eco $(ECO_RESULTS) && mkdir -p $(BUILD)/eco $(ECO_RESULTS)
	$(call flat_run,$(BUILD)/final,$(BUILD)/eco/flat)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(foreach step,$(ECO_ORDER),$(eco_step_$(step)))
	grep -h '^eco: ' $(BUILD)/eco/eco.log $(BUILD)/eco/eco_shift.log
	$(ORFS_ECO) do-finish do-gds
	$(call stage_views,6_final,$(BUILD)/eco,$(ORFS_ECO))
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/eco/$(LEVEL).gds
	cp $(ECO_RESULTS)/6_final.spef $(BUILD)/eco/$(LEVEL).spef
	cp $(ECO_RESULTS)/6_final.sdc $(BUILD)/eco/$(LEVEL).sdc

eco: $(BUILD)/eco/$(LEVEL).def

# Views for the level above, from the final database: the abstract, and a
# Liberty view for each corner, written in a session with that corner alone
VIEW_CORNERS = slow:WC fast:BC typ:TC
VIEW_FILES = $(BUILD)/final/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(LEVEL)_$(firstword $(subst :, ,$(corner))).lib)

$(STAMPS)/views.sha: $(STAMPS)/final.sha FORCE
	@$(STAMP) $@ --files $(STAMPS)/final.sha flow/write_block_views.tcl --values "$(VIEW_CORNERS)"

$(VIEW_FILES) &: $(STAMPS)/views.sha $(BUILD)/final/$(LEVEL).def
	lef=$(BUILD_DIR)/final/$(LEVEL).lef; \
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%%:*}; log=$(BUILD)/final/views_$$name.log; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_block_views.tcl RUN_LOG_NAME_STEM=block_views_$$name \
	    CORNER=$${corner##*:} CORNERS= VIEW_CORNER=$$name VIEW_SDC=$(abspath $(FLOW_SDC)) VIEW_LEF=$$lef \
	    VIEW_OUT=$(BUILD_DIR)/final/$(LEVEL)_$$name.lib > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^views:' $$log; lef=; \
	done

views: $(VIEW_FILES)

# Abstract for the level above, from the latest stage asked for. Liberty
# views come later, one corner a session, from constraints without
# set_driving_cell, once the block is routed.
ABSTRACT_FROM ?= place
ABSTRACT_STAGE_place = 3_place
ABSTRACT_STAGE_cts = 4_cts
ABSTRACT_STAGE_final = 6_final

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/$(ABSTRACT_FROM)/$(LEVEL).def
	mkdir -p $(BUILD)/abstract
	$(ORFS) ABSTRACT_SOURCE=$(ABSTRACT_STAGE_$(ABSTRACT_FROM)) CORNERS= do-generate_abstract > $(BUILD)/abstract/abstract.log 2>&1 \
	  || (tail -20 $(BUILD)/abstract/abstract.log; exit 1)
	cp $(RESULTS)/$(LEVEL).lef $@

abstract: $(BUILD)/abstract/$(LEVEL).lef

# Picture of the latest stage asked for. The top's shows the slices by their
# abstract, framed and named, with the M8 and M9 supply mesh hidden, and
# leaves fill, decap and tap cells unoutlined so that its own logic shows.
IMAGE_FROM ?= place
IMAGE_PNG ?= $(BUILD)/$(IMAGE_FROM)/$(LEVEL).png
IMAGE_LEFS_ipp_top = $(abspath $(filter %.lef,$(BLOCK_VIEWS_ipp_top)))
IMAGE_SETTINGS_ipp_top = IMAGE_HIDE="M8 V7 M9 V8" IMAGE_BLOCKS=ipp_slice \
  IMAGE_UNOUTLINED="FILLER DECAP TAPCELL" IMAGE_WIDTH=1000 IMAGE_HEIGHT=540
image: $(BUILD)/$(IMAGE_FROM)/$(LEVEL).def
	$(IMAGE_SETTINGS_$(LEVEL)) IMAGE_LEFS="$(LEFS) $(IMAGE_LEFS_$(LEVEL))" IMAGE_DEF=$< IMAGE_PNG=$(IMAGE_PNG) \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py

FLAT_SCRIPT ?= flow/flat_timing.tcl

# Flat timing of both routed levels, a session for each mode and corner:
# $(1) the top's folder of views, $(2) the output folder
define flat_run
	mkdir -p $(2) && rm -f $(2)/summary.txt
	for mode in func shift capture mbist; do for corner in slow fast; do \
	  log=$(2)/$$mode.$$corner.log; \
	  ( $(if $(FLAT_ROOT),cd $(FLAT_ROOT) &&) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_OUT=$(abspath $(2)) FLAT_TOP_DIR=$(abspath $(1)) FLAT_SLICE_DIR=$(abspath $(SLICE_VIEWS_DIR)) \
	    $(PNR_EXE) -exit -threads $(NUM_CORES) $(CURDIR)/$(FLAT_SCRIPT) ) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q '^flat: .* setup WNS' $$log || { echo "flat: no summary in $$log"; exit 1; }; \
	  grep '^flat: .* setup WNS' $$log | tail -1 | tee -a $(2)/summary.txt; \
	done; done
endef

# Flat timing of the latest top layout, or of the top and slice that FLAT_TOP
# and SLICE_VIEWS_DIR name, which fails unless setup and hold are met in all
# eight sessions
FLAT_TOP ?= $(firstword $(wildcard build/ipp_top/eco/ipp_top.def) build/ipp_top/final/ipp_top.def)
FLAT_OUT ?= build/ipp_top/flat
flat: $(FLAT_TOP) $(SLICE_VIEWS_DIR)/ipp_slice.def
	$(call flat_run,$(dir $(FLAT_TOP)),$(FLAT_OUT))
	@$(call flat_verdict,$(FLAT_OUT)/summary.txt)

# Checks of the placed design against the floorplan and scan targets
# The stage check reads each sign-off mode's constraints, which hold the test
# controls by case analysis; the flow's own constraints leave them free.
check: $(BUILD)/place/$(LEVEL).def
	for mode in func shift capture mbist; do \
	  log=$(BUILD)/place/check_stage_$$mode.log; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(CHECK_STAGE_TCL) RUN_LOG_NAME_STEM=check_3_place_$$mode \
	    VIEW_STAGE=3_place VIEW_OUT=$(BUILD_DIR)/place/$(LEVEL).$$mode CHECK_SDC=$(CURDIR)/$(CONSTRAINTS_DIR)/$$mode.sdc \
	    > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  grep '^check: ' $$log; \
	done
	$(CHECK_FLOORPLAN_$(LEVEL))

CHECK_FLOORPLAN_ipp_slice = python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/floorplan.json \
  --start $(BUILD)/floorplan/$(LEVEL).def --placed $(BUILD)/place/$(LEVEL).def \
  --config $(FLOW_CONFIG) --lef $(LEFS)

# Equivalence of the placed netlist with the RTL
EQUIV_DIR = $(realpath $(BUILD))/equiv
equiv: $(BUILD)/place/$(LEVEL).def
	$(call equiv_run,$(LEVEL),$(BUILD_DIR)/place/$(LEVEL).v,$(EQUIV_DIR),$(SOURCES),$(SLOW_LIBS),$(BUILD_DIR)/synth/stages,$(PARAMETERS_$(LEVEL)),$(CLOCKS_$(LEVEL)))

# The continuous-integration part: the benches, coverage and mutants at both levels, of
# release 1.0 and of the release 1.1 and 1.2 patches, and at the top with the
# mends, the tests of the mends on the RTL with and without them, the bad
# cases of the release 1.2 checks, the
# slice through placement with its checks and equivalence, and the early
# sign-off of each level (the slice placed, the top synthesized), for the
# first die, the release 2.0 derivative and the 1.2 GHz grade, and the
# derivative's floorplan checks and their bad cases. The derivative's design
# and benches are release 1.2's, with the mends at the top, which the runs
# above cover. The grade's
# benches run at 833 ps only in its whole sign-off runs; CI adds its routed
# 64-byte stream at its rate and, as the bad case, at the 1.1 GHz rate.
SIGNOFF_CI = build/signoff-ci
ci:
	signoff run signoff/ipp_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_slice
	signoff run signoff/ipp_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_top
	$(MAKE) eco-sources
	signoff run signoff/ipp_slice_srcmac.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_slice_srcmac
	signoff run signoff/ipp_top_srcmac.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_top_srcmac
	$(MAKE) srcfirst-sources
	signoff run signoff/ipp_slice_srcfirst.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_slice_srcfirst
	signoff run signoff/ipp_top_srcfirst.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_top_srcfirst
	$(MAKE) mends-sources
	signoff run signoff/ipp_top_compact.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ipp_top_compact
	$(MAKE) sim-mends
	$(MAKE) spare-map-cases
	$(MAKE) LEVEL=ipp_slice place check equiv
	signoff run signoff/ipp_slice.toml --early build/ipp_slice/place/ipp_slice.def --out $(SIGNOFF_CI)/ipp_slice.early
	$(MAKE) LEVEL=ipp_top synth
	signoff run signoff/ipp_top.toml --early build/ipp_top/synth/ipp_top.v --out $(SIGNOFF_CI)/ipp_top.early
	$(MAKE) LEVEL=ipp_slice VARIANT=compact place check equiv
	$(MAKE) check-compact-plan check-compact-plan-cases outline-compact-cases
	signoff run signoff/ipp_slice_compact.toml --early build/ipp_slice_compact/place/ipp_slice.def --out $(SIGNOFF_CI)/ipp_slice_compact.early
	$(MAKE) LEVEL=ipp_top VARIANT=compact synth
	signoff run signoff/ipp_top_compact.toml --early build/ipp_top_compact/synth/ipp_top.v --out $(SIGNOFF_CI)/ipp_top_compact.early
	$(MAKE) fast-sources
	$(MAKE) LEVEL=ipp_slice VARIANT=fast place check equiv
	signoff run signoff/ipp_slice_fast.toml --early build/ipp_slice_fast/place/ipp_slice.def --out $(SIGNOFF_CI)/ipp_slice_fast.early
	$(MAKE) LEVEL=ipp_top VARIANT=fast synth
	signoff run signoff/ipp_top_fast.toml --early build/ipp_top_fast/synth/ipp_top.v --out $(SIGNOFF_CI)/ipp_top_fast.early
	$(MAKE) sim-routed64-rtl sim-routed64-bad

# Every level from a clean checkout to GDS, then sign-off and the project's own
# checks of what sign-off does not measure. Three chains run side by side, the
# 1.2 GHz grade's first: the grade (release 2.1), the first die's releases
# (1.0, then the release 1.1 ECO on its layouts and the release 1.2
# metal-only ECO on those) and the release 2.0 derivative. Their whole
# sign-off runs take turns through a lock, and each step's start and end go
# to its chain's log. The netlist simulations of release 2.0 and 2.1 come
# last, because their refused run reads release 1.1's slice, and then the
# mends' simulations on the RTL with and without them. SIGNOFF_ARGS may add
# --release or the cores (-j).
SIGNOFF_ARGS ?=
SIGNOFF_CHAINS = build/signoff-chains
SIGNOFF_CHAIN_NAMES = fast first compact
SIGNOFF_RUN = flock $(SIGNOFF_CHAINS)/signoff.lock signoff run
step = echo "step: start $$(date -u +%FT%TZ) $(1)"; $(1); status=$$?; \
  echo "step: end $$(date -u +%FT%TZ) status $$status $(1)"; exit $$status
signoff:
	rm -rf $(SIGNOFF_CHAINS) && mkdir -p $(SIGNOFF_CHAINS)
	$(MAKE) --no-print-directory srcfirst-sources mends-sources fast-sources
	for chain in $(SIGNOFF_CHAIN_NAMES); do \
	  ( $(MAKE) --no-print-directory signoff-$$chain > $(SIGNOFF_CHAINS)/$$chain.log 2>&1; \
	    echo $$? > $(SIGNOFF_CHAINS)/$$chain.status ) & \
	  sleep 1; \
	done; wait
	@status=0; for chain in $(SIGNOFF_CHAIN_NAMES); do \
	  grep -h '^SIGNOFF' $(SIGNOFF_CHAINS)/$$chain.log; \
	  if [ "$$(cat $(SIGNOFF_CHAINS)/$$chain.status)" != 0 ]; then \
	    echo "signoff: the $$chain chain failed ($(SIGNOFF_CHAINS)/$$chain.log):"; tail -20 $(SIGNOFF_CHAINS)/$$chain.log; status=1; fi; \
	done; exit $$status
	@$(call step,$(MAKE) sim-compact)
	@$(call step,$(MAKE) sim-fast)
	@$(call step,$(MAKE) sim-mends)

signoff-first:
	@$(call step,$(MAKE) LEVEL=ipp_slice final views)
	@$(call step,$(MAKE) LEVEL=ipp_top eco)
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_slice.toml $(SIGNOFF_ARGS))
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_top.toml $(SIGNOFF_ARGS))
	@$(call step,$(MAKE) flat)
	@$(call step,$(MAKE) checks checks-cases sim-all shift-hold-proof shift-hold-proof-bad handoff-cases drop-maps)
	@$(call step,$(MAKE) release-1.0-check)
	@$(call step,$(MAKE) eco-all)
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_slice_srcmac.toml $(SIGNOFF_ARGS))
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_top_srcmac.toml $(SIGNOFF_ARGS))
	@$(call step,$(MAKE) flat-srcmac checks-srcmac checks-srcmac-cases sim-srcmac proofs-srcmac)
	@$(call step,$(MAKE) release-1.1-check)
	@$(call step,$(MAKE) srcfirst-all)
	@$(call step,$(MAKE) release-1.2-check)
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_slice_srcfirst.toml $(SIGNOFF_ARGS))
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_top_srcfirst.toml $(SIGNOFF_ARGS))
	@$(call step,$(MAKE) flat-srcfirst checks-srcfirst checks-srcfirst-cases sim-srcfirst proofs-srcfirst check-inputs srcfirst-cases)

signoff-compact:
	@$(call step,$(MAKE) compact-sources)
	@$(call step,$(MAKE) LEVEL=ipp_slice VARIANT=compact final views)
	@$(call step,$(MAKE) release-2.0-slice-check)
	@$(call step,$(MAKE) LEVEL=ipp_top VARIANT=compact eco)
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_slice_compact.toml $(SIGNOFF_ARGS))
	@$(call step,$(SIGNOFF_RUN) signoff/ipp_top_compact.toml $(SIGNOFF_ARGS))
	@$(call step,$(MAKE) flat-compact)
	@$(call step,$(MAKE) checks-compact checks-compact-cases proofs-compact handoff-compact)

# Release 1.2's netlists, DEF, SPEF, slice LEF and Liberty must rebuild byte
# for byte. runs/release-1.2.sha256 holds their checksums, written by
# sha256sum over the files of release 1.2's ECO as built from commit aec2f9f
# (runs/release-1.2.rst).
release-1.2-check:
	sha256sum --strict -c runs/release-1.2.sha256

# Static IR drop maps of both levels from their sign-off runs, 2 um a pixel
# at the top and 1 um at the slice, each scaled to its level's limit
DROP_MAPS = build/drop_maps
drop-maps:
	mkdir -p $(DROP_MAPS)
	python3 scripts/drop_map.py --vdd build/signoff/ipp_top/ir/VDD.voltage.csv --vss build/signoff/ipp_top/ir/VSS.voltage.csv \
	  --limit 1.8 --size $$(python3 -c "import json; print(*json.load(open('build/ipp_top/floorplan/floorplan.json'))['die'][2:])") \
	  --out $(DROP_MAPS)/ipp_top.png
	python3 scripts/drop_map.py --vdd build/signoff/ipp_slice/ir/VDD.voltage.csv --vss build/signoff/ipp_slice/ir/VSS.voltage.csv \
	  --limit 0.6 --step 1.0 --size $$(python3 -c "import json; print(*json.load(open('build/ipp_slice/floorplan/floorplan.json'))['die'][2:])") \
	  --out $(DROP_MAPS)/ipp_slice.png

clean:
	rm -rf $(BUILD)

FORCE:

# Hand-off views, after the variables and recipes that they use
include handoff_views.mk

# Release 1.1 ECO, after the same
include eco.mk
include srcfirst.mk
include mends.mk
