# Release 1.2: a group source MAC ahead of a port-VLAN miss, in metal alone
#
# Release 1.1's sources are release 1.0's with eco/srcmac.patch applied to a
# copy. Release 1.2 applies eco/srcfirst.patch on top, to a copy of its own,
# and builds in metal alone on release 1.1's routed slice with its spares.
# The top takes the new slice and changes nothing of its own. Nothing here
# is read by a release 1.0 or 1.1 stamp.

.PHONY: srcfirst-sources srcfirst-synth srcfirst-slice srcfirst-top srcfirst-all release-1.1-check

SF_NAME = srcfirst
SF_PATCHES = eco/srcmac.patch eco/$(SF_NAME).patch
SF_DIR = build/$(SF_NAME)
SF_SRC = $(SF_DIR)/src
SF_STAMPS = $(SF_DIR)/stamps
SF_SLICE = build/ipp_slice_$(SF_NAME)
SF_TOP = build/ipp_top_$(SF_NAME)

# Release 1.1's files are read by absolute path, which no rule matches, so
# that file dates never start release 1.1's ECO again. Their checksums hold
# their content.
SF_BASE_NETLIST = $(CURDIR)/$(ECO_SLICE_NETLIST)
SF_BASE_SLICE_DEF = $(CURDIR)/$(ECO_SLICE)/final/ipp_slice.def
SF_BASE_CHECK = sha256sum --strict -c runs/release-1.0.sha256 runs/release-1.1.sha256

$(SF_STAMPS)/base.sha: FORCE
	@$(STAMP) $@ --files runs/release-1.0.sha256 runs/release-1.1.sha256

# Patched copy of the sources
$(SF_STAMPS)/sources.sha: FORCE
	@$(STAMP) $@ --files $(SF_PATCHES) scripts/eco_sources.py scripts/eco_stack_sources.py $(ECO_COPIED)

$(SF_DIR)/designs/ipp_slice.json: $(SF_STAMPS)/sources.sha
	python3 scripts/eco_stack_sources.py $(addprefix --patch ,$(SF_PATCHES)) --out $(SF_DIR)

srcfirst-sources: $(SF_DIR)/designs/ipp_slice.json

# Synthesis of the patched slice with the 1.0 script and settings. Only the
# RTL's content starts it again, so that bench changes in the patch don't.
SF_SLICE_SOURCES = $(addprefix $(SF_SRC)/,$(shell cd $(SF_SRC) 2>/dev/null && python3 $(CURDIR)/scripts/design_files.py ipp_slice))
SF_SLICE_NETLIST = $(SF_SLICE)/synth/ipp_slice.v

$(SF_STAMPS)/synth.sha: $(SF_DIR)/designs/ipp_slice.json FORCE
	@$(STAMP) $@ --files $(SF_SLICE_SOURCES) tools/synth.tcl tools/tools.mk $(ECO_SLICE_SDC) \
	  --values "$(DONT_USE)" "$(SLOW_LIBS)"

$(SF_SLICE_NETLIST): $(SF_STAMPS)/synth.sha
	rm -rf $(SF_SLICE)/synth && mkdir -p $(SF_SLICE)/synth
	DESIGN_NAME=ipp_slice SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_SOURCES="$(SF_SLICE_SOURCES)" SYNTH_BLACKBOXES= SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_SDC=$(ECO_SLICE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_PARAMETERS= \
	  SYNTH_OUT_DIR=$(CURDIR)/$(SF_SLICE)/synth SYNTH_NETLIST=$(CURDIR)/$@ \
	  $(synth_run) > $(SF_SLICE)/synth/synth.log 2>&1 || { tail -20 $(SF_SLICE)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ --slvt-limit 28

srcfirst-synth: $(SF_SLICE_NETLIST)

# Registers whose next state changed against release 1.1's resynthesized
# netlist, and the new netlist's cones that feed them
SF_CONES = $(SF_SLICE)/eco/cones.json
# The scripts of the mapping, by content, so that a new checkout's file dates
# start nothing again
$(SF_STAMPS)/scripts.sha: FORCE
	@$(STAMP) $@ --files scripts/eco_cones.py scripts/check_chains.py scripts/spare_map.py scripts/spare_list.py \
	  scripts/check_inputs.py tools/spare_map.tcl tools/map.mk --values "$(SLOW_CELL_LIBS)"

$(SF_CONES): $(SF_SLICE_NETLIST) $(SF_BASE_NETLIST) $(SF_STAMPS)/scripts.sha
	mkdir -p $(dir $@)
	python3 scripts/eco_cones.py --old $(SF_BASE_NETLIST) --new $(SF_SLICE_NETLIST) \
	  --top ipp_slice --lib $(SLOW_CELL_LIBS) --out $@ | tee $(SF_SLICE)/eco/cones.log

# Release 1.1's netlists, DEF, SPEF and slice LEF must rebuild byte for byte.
# runs/release-1.1.sha256 holds their checksums, as release 1.1's record
# gives them.
release-1.1-check:
	sha256sum --strict -c runs/release-1.1.sha256

include tools/map.mk
include srcfirst_checks.mk
include hold_trace.mk

# The cone as plain logic, mapped onto the masters that the spares offer,
# checked against the resynthesized cone, and given the free spares nearest
# its loads
SF_SPARE_MASTERS = NAND2x1 NOR2x1 INVx1 INVx2 BUFx2 AO21x1 AO22x1 OA21x2 OA22x2
SF_MAP_LIBS = $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_CELL_LIBS))
SF_MAP = $(SF_SLICE)/eco/map.json

$(SF_SLICE)/eco/mapped.v: $(SF_CONES) $(SF_STAMPS)/scripts.sha
	python3 scripts/spare_map.py cone --cones $(SF_CONES) --lib $(SLOW_CELL_LIBS) --out $(SF_SLICE)/eco/cone.v
	cd $(SF_SLICE)/eco && MAP_LIBS="$(SF_MAP_LIBS)" MAP_CELLS="$(addsuffix _ASAP7_75t_R,$(SF_SPARE_MASTERS))" \
	  MAP_SOURCE=cone.v MAP_NETLIST=mapped.v $(spare_map_run) > map.log 2>&1 || { tail -20 map.log; exit 1; }
	python3 scripts/spare_map.py check --cones $(SF_CONES) --mapped $@ --lib $(SLOW_CELL_LIBS)

$(SF_MAP): $(SF_SLICE)/eco/mapped.v $(SF_STAMPS)/base.sha
	$(SF_BASE_CHECK)
	python3 scripts/spare_map.py assign --cones $(SF_CONES) --mapped $< --def $(SF_BASE_SLICE_DEF) \
	  --prefix $(SF_NAME)_ --out $@ | tee $(SF_SLICE)/eco/assign.log

# The slice: the spares wired in metal on release 1.1's routed slice, after
# both releases' files have matched their checksums
SF_SLICE_DEF = $(SF_SLICE)/final/ipp_slice.def
SF_SLICE_VIEWS = $(SF_SLICE)/final/ipp_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SF_SLICE)/final/ipp_slice_$(firstword $(subst :, ,$(corner))).lib)

$(SF_STAMPS)/slice.sha: FORCE
	@$(STAMP) $@ --files flow/srcfirst/slice_eco.tcl tools/pnr_hooks.tcl flow/write_views.tcl flow/report_timing.tcl \
	  flow/write_block_views.tcl runs/release-1.0.sha256 runs/release-1.1.sha256 \
	  --values "$(ECO_SLICE_SETUP_MARGIN)" "$(ECO_SLICE_HOLD_MARGIN)" "$(VIEW_CORNERS)"

$(SF_SLICE_DEF) $(SF_SLICE_VIEWS) &: $(SF_STAMPS)/slice.sha $(SF_STAMPS)/base.sha $(SF_MAP)
	$(SF_BASE_CHECK)
	$(call eco_start,ipp_slice,$(SF_SLICE),$(ECO_SLICE)/orfs/results/asap7/ipp_slice/base)
	$(call eco_orfs,ipp_slice,$(SF_SLICE)) run RUN_SCRIPT=$(CURDIR)/flow/srcfirst/slice_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_MAP=$(CURDIR)/$(SF_MAP:.json=.tcl) ECO_SETUP_MARGIN=$(ECO_SLICE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SLICE_HOLD_MARGIN) \
	  > $(SF_SLICE)/final/eco.log 2>&1 || { tail -30 $(SF_SLICE)/final/eco.log; exit 1; }
	grep -h '^eco: ' $(SF_SLICE)/final/eco.log
	$(call eco_finish,ipp_slice,$(SF_SLICE))
	lef=$(CURDIR)/$(SF_SLICE)/final/ipp_slice.lef; \
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%%:*}; log=$(SF_SLICE)/final/views_$$name.log; \
	  $(call eco_orfs,ipp_slice,$(SF_SLICE)) run RUN_SCRIPT=$(CURDIR)/flow/write_block_views.tcl RUN_LOG_NAME_STEM=block_views_$$name \
	    CORNER=$${corner##*:} CORNERS= VIEW_CORNER=$$name VIEW_SDC=$(ECO_SLICE_SDC) VIEW_LEF=$$lef \
	    VIEW_OUT=$(CURDIR)/$(SF_SLICE)/final/ipp_slice_$$name.lib > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^views:' $$log; lef=; \
	done
	cmp $(ECO_SLICE)/final/ipp_slice.lef $(SF_SLICE)/final/ipp_slice.lef && echo "eco: the slice LEF equals release 1.1's"

srcfirst-slice: $(SF_SLICE_DEF)

# The top: release 1.1's routed top, finished again with the release 1.2
# slice's views and GDS
SF_TOP_DEF = $(SF_TOP)/final/ipp_top.def
SF_TOP_SETTINGS = SLICE_VIEWS_DIR=$(CURDIR)/$(SF_SLICE)/final

$(SF_STAMPS)/top.sha: FORCE
	@$(STAMP) $@ --files tools/pnr_hooks.tcl flow/write_views.tcl flow/report_timing.tcl

$(SF_TOP_DEF): $(SF_STAMPS)/top.sha $(SF_STAMPS)/base.sha $(SF_SLICE_DEF) $(SF_SLICE_VIEWS)
	$(SF_BASE_CHECK)
	$(call eco_start,ipp_top,$(SF_TOP),$(ECO_TOP)/orfs/results/asap7/ipp_top/base)
	cp $(ECO_TOP)/orfs/results/asap7/ipp_top/base/5_route.odb $(ECO_TOP)/orfs/results/asap7/ipp_top/base/5_route.sdc \
	  $(SF_TOP)/orfs/results/asap7/ipp_top/base/
	$(call eco_finish,ipp_top,$(SF_TOP),$(SF_TOP_SETTINGS))
	for file in def v spef; do cmp $(ECO_TOP)/final/ipp_top.$$file $(SF_TOP)/final/ipp_top.$$file || exit 1; done
	echo "eco: the top's DEF, netlist and SPEF equal release 1.1's"

srcfirst-top: $(SF_TOP_DEF)

srcfirst-all: srcfirst-slice srcfirst-top

# Checks of release 1.2's layouts, as release 1.1's
.PHONY: flat-srcfirst checks-srcfirst checks-srcfirst-cases chains-srcfirst sim-srcfirst proofs-srcfirst \
  handoff-srcfirst handoff-check-srcfirst handoff-lists-srcfirst

SF_SLICE_DIR = $(SF_SLICE)/final
SF_TOP_DIR = $(SF_TOP)/final
SF_FLAT = $(SF_TOP)/flat
SF_CHECKS = build/checks-$(SF_NAME)
SF_REPORT_SLICE = build/signoff/ipp_slice_$(SF_NAME)/report.json
SF_REPORT_TOP = build/signoff/ipp_top_$(SF_NAME)/report.json
SF_LAYOUTS = SRCMAC_SLICE_DIR=$(SF_SLICE_DIR) SRCMAC_TOP_DIR=$(SF_TOP_DIR) SRCMAC_FLAT=$(SF_FLAT) \
  SRCMAC_CHECKS=$(SF_CHECKS) SRCMAC_REPORT_SLICE=$(SF_REPORT_SLICE) SRCMAC_REPORT_TOP=$(SF_REPORT_TOP)

# Time both levels flat in every mode at both corners
flat-srcfirst:
	$(MAKE) --no-print-directory flat-srcmac $(SF_LAYOUTS)

# Run the checks of release 1.0, and hold the chains to those of release 1.0
SF_CHECK_SETTINGS = CHECK_SLICE=$(SF_SLICE_DIR)/ipp_slice CHECK_TOP=$(SF_TOP_DIR)/ipp_top \
  CHECK_SLICE_LEF=$(SF_SLICE_DIR)/ipp_slice.lef CHECK_SPINE_TOP=$(SF_TOP_DIR) CHECK_OUT=$(SF_CHECKS) \
  FLAT_OUT=$(SF_FLAT) CHECK_IR_TOP=$(SF_REPORT_TOP) CHECK_IR_SLICE=$(SF_REPORT_SLICE) \
  'CHECK_SPINE_COMPARE=$$(SRCMAC_COMPARE)'

checks-srcfirst:
	$(MAKE) --no-print-directory -k checks chains-srcfirst $(SF_CHECK_SETTINGS)

chains-srcfirst:
	@echo "checks: chains of release 1.2 against those of release 1.0"
	@$(call compare_chains,$(SF_TOP_DIR)/ipp_top.v,$(SF_SLICE_DIR)/ipp_slice.v)

checks-srcfirst-cases:
	$(MAKE) --no-print-directory checks-srcmac-cases $(SF_LAYOUTS)

# Simulate the final netlists as release 1.1 does. The new precedence's test
# runs on the top's final netlist with the release 1.2 slice, and must fail
# with release 1.1's slice netlist.
SF_SIM = build/sim-$(SF_NAME)
SF_SIM_SETTINGS = SIM_BUILD=$(SF_SIM) SIM_BENCH_DIR=$(abspath $(SF_SRC)) \
  SLICE_FINAL=$(abspath $(SF_SLICE_DIR))/ipp_slice.v TOP_FINAL=$(abspath $(SF_TOP_DIR))/ipp_top.v \
  SLICE_NETLIST=$(abspath $(SF_SLICE_DIR))/ipp_slice.v TOP_NETLIST=$(abspath $(SF_TOP_DIR))/ipp_top.v \
  TOP_SCAN_NETLIST=$(abspath $(SF_TOP_DIR))/ipp_top.v TOP_TEST=group_source \
  REFUSED_SLICE_NETLIST=$(abspath $(ECO_SLICE))/final/ipp_slice.v

sim-srcfirst: srcfirst-sources
	@$(call srcmac_inputs,$(SF_SLICE_DIR)/ipp_slice.v $(SF_TOP_DIR)/ipp_top.v)
	@mkdir -p $(SF_SIM)
	sha256sum $(SF_SLICE_DIR)/ipp_slice.v $(SF_TOP_DIR)/ipp_top.v | tee $(SF_SIM)/netlists.sha256
	$(MAKE) --no-print-directory -k sim-x-reset-netlist sim-scan sim-mbist-netlist sim-top-netlist \
	  sim-top-netlist-refused $(SF_SIM_SETTINGS)
	sha256sum -c $(SF_SIM)/netlists.sha256

# Prove the shift hold exception on the top with the release 1.2 slice
proofs-srcfirst:
	$(MAKE) --no-print-directory proofs-srcmac $(SF_LAYOUTS) SRCMAC_PROOFS=build/proofs-$(SF_NAME)

# Hand off the views, scan description, spine pin order and spare lists, the
# spares used marked
SF_HANDOFF = build/handoff-1.2
SF_SPARES = $(SF_HANDOFF)/ipp_slice/ipp_slice_spares.txt $(SF_HANDOFF)/ipp_top/ipp_top_spares.txt
SF_HANDOFF_SETTINGS = HANDOFF_DIR=$(SF_HANDOFF) HANDOFF_SLICE=$(SF_SLICE_DIR) HANDOFF_TOP=$(SF_TOP_DIR) \
  HANDOFF_LAYOUT_ipp_slice=$(abspath $(SF_SLICE_DIR)) HANDOFF_LAYOUT_ipp_top=$(abspath $(SF_TOP_DIR)) \
  HANDOFF_RESULTS_ipp_slice=$(abspath $(SF_SLICE)/orfs/results/asap7/ipp_slice/base) \
  HANDOFF_RESULTS_ipp_top=$(abspath $(SF_TOP)/orfs/results/asap7/ipp_top/base) \
  'HANDOFF_ORFS_ipp_slice=$$(call eco_orfs,ipp_slice,$(SF_SLICE))' \
  'HANDOFF_ORFS_ipp_top=$$(call eco_orfs,ipp_top,$(SF_TOP)) SLICE_VIEWS_DIR=$(abspath $(SF_SLICE_DIR))' \
  'HANDOFF_EXTRA=$(addprefix $(SF_HANDOFF)/,ipp_top.scan spine_pins.txt) $(SF_SPARES)' \
  'HANDOFF_GENERATOR=make handoff-srcfirst (srcfirst.mk)'

handoff-srcfirst:
	@$(call srcmac_inputs,$(addprefix $(SF_SLICE_DIR)/ipp_slice,.def .v .spef .lef _slow.lib _fast.lib) \
	  $(addprefix $(SF_TOP_DIR)/ipp_top,.def .v .spef))
	$(MAKE) --no-print-directory scan-description spine-pins $(SF_HANDOFF_SETTINGS)
	mkdir -p $(dir $(SF_SPARES))
	python3 scripts/spare_list.py $(SF_SLICE_DIR)/ipp_slice.def -o $(word 1,$(SF_SPARES)) --used --lef $(SPARES_LEFS)
	python3 scripts/spare_list.py $(SF_TOP_DIR)/ipp_top.def -o $(word 2,$(SF_SPARES)) --used --lef $(SPARES_LEFS)
	$(MAKE) --no-print-directory handoff $(SF_HANDOFF_SETTINGS)

# Check the views as release 1.0 does, write the lists again from the
# handed-off layouts and compare, then hold the spine pin order to the
# committed one and the scan description to that of release 1.0
SF_HANDOFF_CHECK = $(SF_HANDOFF)/logs/check-$(SF_NAME)
SF_BASE_SCAN = $(SF_HANDOFF_CHECK)/ipp_top_1.0.scan

handoff-check-srcfirst:
	$(MAKE) --no-print-directory -k handoff-check handoff-lists-srcfirst $(SF_HANDOFF_SETTINGS)

handoff-lists-srcfirst:
	@status=0; mkdir -p $(SF_HANDOFF_CHECK); \
	$(call handoff_check_run,python3 scripts/spine_pins.py --lef $(SF_HANDOFF)/ipp_slice/ipp_slice.lef \
	  --def $(SF_HANDOFF)/ipp_top/ipp_top.def --netlist $(SF_HANDOFF)/ipp_top/ipp_top.v -o $(SF_HANDOFF_CHECK)/spine_pins.txt) \
	$(call handoff_check_run,python3 scripts/scan_description.py $(SF_HANDOFF)/ipp_top/ipp_top.v \
	  $(SF_HANDOFF)/ipp_slice/ipp_slice.v -o $(SF_HANDOFF_CHECK)/ipp_top.scan) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(SF_HANDOFF)/ipp_slice/ipp_slice.def \
	  -o $(SF_HANDOFF_CHECK)/ipp_slice_spares.txt --used --lef $(SPARES_LEFS)) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(SF_HANDOFF)/ipp_top/ipp_top.def \
	  -o $(SF_HANDOFF_CHECK)/ipp_top_spares.txt --used --lef $(SPARES_LEFS)) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SF_HANDOFF_CHECK)/spine_pins.txt $(SF_HANDOFF)/spine_pins.txt) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) -q $(SF_HANDOFF_CHECK)/ipp_top.scan $(SF_HANDOFF)/ipp_top.scan) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SF_HANDOFF_CHECK)/ipp_slice_spares.txt $(word 1,$(SF_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SF_HANDOFF_CHECK)/ipp_top_spares.txt $(word 2,$(SF_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SF_HANDOFF)/spine_pins.txt doc/spine_pins.txt) \
	$(call handoff_check_run,python3 scripts/scan_description.py $(SRCMAC_BASE_TOP)/ipp_top.v $(SRCMAC_BASE_SLICE)/ipp_slice.v \
	  -o $(SF_BASE_SCAN)) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) -q $(SF_HANDOFF)/ipp_top.scan $(SF_BASE_SCAN)) \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, the lists of release 1.2"; exit 1; fi; \
	echo "handoff: PASS, the lists of release 1.2"

# Fail a mapped cone with one input moved, and pass the mapped cone itself
SF_MAP_CASES = tests/cases/spares
spare-map-cases:
	@status=0; \
	$(call check_run,python3 scripts/spare_map.py check --cones $(SF_MAP_CASES)/cones.json \
	  --mapped $(SF_MAP_CASES)/mapped.v --lib $(SLOW_CELL_LIBS)) \
	$(call check_case,python3 scripts/spare_map.py check --cones $(SF_MAP_CASES)/cones.json \
	  --mapped $(SF_MAP_CASES)/mapped_bad.v --lib $(SLOW_CELL_LIBS)) \
	exit $$status

# The bad cases of the release 1.2 checks. Only the mapping's cases need no
# layout; the others also plant faults in release 1.1's slice.
srcfirst-cases: spare-map-cases check-inputs-cases spare-list-cases

# Picture of the slice ECO: the rerouted nets in magenta and the used spares
# framed in cyan over the slice, with M4 and above hidden
SF_PICTURE = runs/ipp_slice_srcfirst.png
picture-srcfirst:
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(SF_SLICE_DIR)/ipp_slice.def IMAGE_START_DEF=$(SF_BASE_SLICE_DEF) \
	  IMAGE_SPARES="$$(python3 -c "import json, sys; print(' '.join(spare['spare'] for spare in json.load(open(sys.argv[1]))['spares']))" $(SF_MAP))" \
	  IMAGE_PNG=$(SF_PICTURE) IMAGE_WIDTH=800 IMAGE_HEIGHT=800 QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py
