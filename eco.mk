# Release 1.1: the group source MAC rule, as an ECO on the 1.0 layouts
#
# The 1.0 sources, constraints and layout scripts stay as they are, and the
# 1.0 layouts build from them as before. The RTL and test changes are one
# patch, applied to a copy. The ECO'd layouts and their views go to folders
# of their own, so that no 1.0 stamp sees them.

.PHONY: eco-sources eco-synth eco-slice eco-top eco-all release-1.0-check

ECO_NAME = srcmac
ECO_PATCH = eco/$(ECO_NAME).patch
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_SLICE = build/ipp_slice_$(ECO_NAME)
ECO_TOP = build/ipp_top_$(ECO_NAME)
ECO_STAMPS = $(ECO_DIR)/stamps

# Spares: about 1% of each level's cells
ECO_SPARE_SHARE = 1.0
ECO_SPARES_SCRIPT ?= flow/srcmac/spares.tcl
# Repair margins after the change (ps): those of the 1.0 flow at each level
ECO_SLICE_SETUP_MARGIN = 0
ECO_SLICE_HOLD_MARGIN = 15

# Patched copy of the sources, remade when the patch or a copied file changes
ECO_COPIED = $(shell git ls-files rtl tb model tests/cases sim designs design.json)

$(ECO_STAMPS)/sources.sha: FORCE
	@$(STAMP) $@ --files $(ECO_PATCH) scripts/eco_sources.py $(ECO_COPIED)

$(ECO_DIR)/designs/ipp_slice.json: $(ECO_STAMPS)/sources.sha
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_DIR)

eco-sources: $(ECO_DIR)/designs/ipp_slice.json

# Synthesis of the patched slice, with the 1.0 script and settings
ECO_SLICE_SOURCES = $(addprefix $(ECO_SRC)/,$(shell cd $(ECO_SRC) 2>/dev/null && python3 $(CURDIR)/scripts/design_files.py ipp_slice))
ECO_SLICE_SDC = $(abspath $(firstword $(wildcard constraints/ipp_slice/flow.sdc) constraints/ipp_slice/func.sdc))
ECO_SLICE_NETLIST = $(ECO_SLICE)/synth/ipp_slice.v

$(ECO_SLICE_NETLIST): $(ECO_DIR)/designs/ipp_slice.json tools/synth.tcl
	rm -rf $(ECO_SLICE)/synth && mkdir -p $(ECO_SLICE)/synth
	DESIGN_NAME=ipp_slice SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SOURCES="$(ECO_SLICE_SOURCES)" SYNTH_BLACKBOXES= SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_SDC=$(ECO_SLICE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_PARAMETERS= \
	  SYNTH_OUT_DIR=$(CURDIR)/$(ECO_SLICE)/synth SYNTH_NETLIST=$(CURDIR)/$@ \
	  $(synth_run) > $(ECO_SLICE)/synth/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ --slvt-limit 28

eco-synth: $(ECO_SLICE_NETLIST)

# Registers whose next state changed, and the cones that now feed them
ECO_CONES = $(ECO_SLICE)/eco/cones.json
$(ECO_CONES): $(ECO_SLICE_NETLIST) build/ipp_slice/synth/ipp_slice.v scripts/eco_cones.py
	mkdir -p $(dir $@)
	python3 scripts/eco_cones.py --old build/ipp_slice/synth/ipp_slice.v --new $(ECO_SLICE_NETLIST) \
	  --top ipp_slice --lib $(SLOW_CELL_LIBS) --out $@ | tee $(ECO_SLICE)/eco/cones.log

# The stock flow on an ECO's own folder: $(1) level, $(2) folder
eco_orfs = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2)/orfs \
  FLOW_BUILD=$(CURDIR)/$(2) NUM_CORES=$(NUM_CORES_$(1)) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' \
  FLOW_SDC=$(abspath $(firstword $(wildcard constraints/$(1)/flow.sdc) constraints/$(1)/func.sdc)) \
  -o $(CURDIR)/$(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v -o $(CURDIR)/$(2)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc

# Start an ECO's folder from a routed 1.0 database: $(1) level, $(2) folder,
# $(3) the 1.0 results folder
define eco_start
	rm -rf $(2)/orfs $(2)/final $(2)/floorplan
	mkdir -p $(2)/orfs/results/asap7/$(1)/base $(2)/final $(2)/floorplan
	cp build/$(1)/floorplan/floorplan.mk build/$(1)/floorplan/floorplan.tcl $(2)/floorplan/
	cp $(3)/6_final.odb $(3)/6_final.sdc $(2)/orfs/results/asap7/$(1)/base/
	cp $(3)/6_final.sdc $(2)/orfs/results/asap7/$(1)/base/5_route.sdc
endef

# Finish an ECO'd database as the flow does, then write its stage views:
# $(1) level, $(2) folder, $(3) more settings for the flow
define eco_finish
	$(call eco_orfs,$(1),$(2)) $(3) do-finish do-gds > $(2)/final/finish.log 2>&1 || { tail -20 $(2)/final/finish.log; exit 1; }
	$(call eco_orfs,$(1),$(2)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_6_final \
	  VIEW_STAGE=6_final VIEW_OUT=$(CURDIR)/$(2)/final/$(1) > /dev/null
	$(call eco_orfs,$(1),$(2)) $(3) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_6_final \
	  VIEW_STAGE=6_final VIEW_OUT=$(CURDIR)/$(2)/final/$(1) > /dev/null
	cp $(2)/orfs/results/asap7/$(1)/base/6_final.gds $(2)/final/$(1).gds
	cp $(2)/orfs/results/asap7/$(1)/base/6_final.spef $(2)/final/$(1).spef
	cp $(2)/orfs/results/asap7/$(1)/base/6_final.sdc $(2)/final/$(1).sdc
	sed -n '1,12p' $(2)/final/$(1).timing.txt
endef

# The slice: the new cones in the routed 1.0 slice, spares, incremental
# routing, repair, fill and the views for the top
ECO_SLICE_DEF = $(ECO_SLICE)/final/ipp_slice.def
ECO_SLICE_VIEWS = $(ECO_SLICE)/final/ipp_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/final/ipp_slice_$(firstword $(subst :, ,$(corner))).lib)

$(ECO_STAMPS)/slice.sha: FORCE
	@$(STAMP) $@ --files build/ipp_slice/stamps/final.sha $(wildcard flow/srcmac/*.tcl) tools/pnr_hooks.tcl \
	  flow/write_views.tcl flow/report_timing.tcl flow/write_block_views.tcl \
	  --values "$(ECO_SPARE_SHARE)" "$(ECO_SLICE_SETUP_MARGIN)" "$(ECO_SLICE_HOLD_MARGIN)" "$(VIEW_CORNERS)"

$(ECO_SLICE_DEF) $(ECO_SLICE_VIEWS) &: $(ECO_STAMPS)/slice.sha $(ECO_CONES) build/ipp_slice/final/ipp_slice.def
	$(call eco_start,ipp_slice,$(ECO_SLICE),build/ipp_slice/orfs/results/asap7/ipp_slice/base)
	$(call eco_orfs,ipp_slice,$(ECO_SLICE)) run RUN_SCRIPT=$(CURDIR)/flow/srcmac/slice_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_CONES=$(CURDIR)/$(ECO_CONES:.json=.tcl) ECO_PREFIX=$(ECO_NAME)_ ECO_SPARES_TCL=$(abspath $(ECO_SPARES_SCRIPT)) \
	  SPARE_SHARE=$(ECO_SPARE_SHARE) ECO_SETUP_MARGIN=$(ECO_SLICE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SLICE_HOLD_MARGIN) \
	  > $(ECO_SLICE)/final/eco.log 2>&1 || { tail -30 $(ECO_SLICE)/final/eco.log; exit 1; }
	grep -h '^eco: ' $(ECO_SLICE)/final/eco.log
	$(call eco_finish,ipp_slice,$(ECO_SLICE))
	lef=$(CURDIR)/$(ECO_SLICE)/final/ipp_slice.lef; \
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%%:*}; log=$(ECO_SLICE)/final/views_$$name.log; \
	  $(call eco_orfs,ipp_slice,$(ECO_SLICE)) run RUN_SCRIPT=$(CURDIR)/flow/write_block_views.tcl RUN_LOG_NAME_STEM=block_views_$$name \
	    CORNER=$${corner##*:} CORNERS= VIEW_CORNER=$$name VIEW_SDC=$(ECO_SLICE_SDC) VIEW_LEF=$$lef \
	    VIEW_OUT=$(CURDIR)/$(ECO_SLICE)/final/ipp_slice_$$name.lib > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^views:' $$log; lef=; \
	done

eco-slice: $(ECO_SLICE_DEF)

# The top: 1.0's routed top with the ECO'd slice views and spares in its
# channels, spine and margins
ECO_TOP_DEF = $(ECO_TOP)/final/ipp_top.def
ECO_TOP_SETTINGS = SLICE_VIEWS_DIR=$(CURDIR)/$(ECO_SLICE)/final

$(ECO_STAMPS)/top.sha: FORCE
	@$(STAMP) $@ --files build/ipp_top/stamps/eco.sha $(wildcard flow/srcmac/*.tcl) tools/pnr_hooks.tcl \
	  flow/write_views.tcl flow/report_timing.tcl --values "$(ECO_SPARE_SHARE)"

$(ECO_TOP_DEF): $(ECO_STAMPS)/top.sha $(ECO_SLICE_DEF) $(ECO_SLICE_VIEWS) build/ipp_top/eco/ipp_top.def
	$(call eco_start,ipp_top,$(ECO_TOP),build/ipp_top/orfs/results/asap7/ipp_top/eco)
	$(call eco_orfs,ipp_top,$(ECO_TOP)) $(ECO_TOP_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/srcmac/top_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SPARES_TCL=$(abspath $(ECO_SPARES_SCRIPT)) SPARE_SHARE=$(ECO_SPARE_SHARE) SPARE_CHANNELS=1 \
	  > $(ECO_TOP)/final/eco.log 2>&1 || { tail -30 $(ECO_TOP)/final/eco.log; exit 1; }
	grep -h '^eco: ' $(ECO_TOP)/final/eco.log
	$(call eco_finish,ipp_top,$(ECO_TOP),$(ECO_TOP_SETTINGS))

eco-top: $(ECO_TOP_DEF)

eco-all: eco-slice eco-top

# Release 1.0's netlists, DEF and SPEF must rebuild byte for byte from this
# commit. runs/release-1.0.sha256 holds their checksums as release 1.0's
# record gives them (sha256sum of these six files of that build).
release-1.0-check:
	sha256sum --strict -c runs/release-1.0.sha256
include eco_checks.mk
