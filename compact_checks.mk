# Release 2.0 checks, simulations and hold trace

.PHONY: flat-compact checks-compact checks-compact-cases outline-compact-cases flat-compact-cases \
  sim-compact proofs-compact hold-trace-compact spine-pins-compact

CP_SLICE = build/ipp_slice_compact
CP_TOP = build/ipp_top_compact
CP_SLICE_DIR = $(CP_SLICE)/final
CP_TOP_DIR = $(CP_TOP)/eco
CP_FLAT = $(CP_TOP)/flat
CP_CHECKS = build/checks-compact
CP_REPORT_SLICE = build/signoff/ipp_slice_compact/report.json
CP_REPORT_TOP = build/signoff/ipp_top_compact/report.json
CP_SLICE_FILES = $(addprefix $(CP_SLICE_DIR)/ipp_slice,.def .v .spef .lef _slow.lib _fast.lib)
CP_TOP_FILES = $(addprefix $(CP_TOP_DIR)/ipp_top,.def .v .spef)

# The grid trial's outlines, which the configurations' goals hold too
CP_TOP_AREA = 97750
CP_SLICE_AREA = 8448
CP_ASPECT = 1.9 2.1

# Time both levels flat in every mode at both corners
flat-compact:
	@$(call srcmac_inputs,$(CP_SLICE_FILES) $(CP_TOP_FILES))
	$(MAKE) --no-print-directory flat FLAT_TOP=$(abspath $(CP_TOP_DIR))/ipp_top.def \
	  SLICE_VIEWS_DIR=$(abspath $(CP_SLICE_DIR)) FLAT_OUT=$(CP_FLAT)

# The checks of the first die on the derivative's layouts, with its own
# floorplan, feed points and spine pin order, and its outlines
CP_OUTLINE_CHECKS = $(call check_run,python3 scripts/check_outline.py $(CP_TOP_DIR)/ipp_top.def \
  --aspect $(CP_ASPECT) --area-max $(CP_TOP_AREA)) \
  $(call check_run,python3 scripts/check_outline.py $(CP_SLICE_DIR)/ipp_slice.def --area-max $(CP_SLICE_AREA))
CP_CHECK_SETTINGS = CHECK_SLICE=$(CP_SLICE_DIR)/ipp_slice CHECK_TOP=$(CP_TOP_DIR)/ipp_top \
  CHECK_SLICE_LEF=$(CP_SLICE_DIR)/ipp_slice.lef CHECK_SPINE_TOP=$(CP_TOP_DIR) CHECK_OUT=$(CP_CHECKS) \
  FLAT_OUT=$(CP_FLAT) CHECK_IR_TOP=$(CP_REPORT_TOP) CHECK_IR_SLICE=$(CP_REPORT_SLICE) \
  CHECK_PLAN=$(CP_SLICE)/floorplan CHECK_PLACED=$(CP_SLICE)/place CHECK_FLOW_CONFIG=flow/compact/ipp_slice/config.mk \
  CHECK_SOURCES=$(CP_TOP)/floorplan/supply_sources.toml CHECK_COMMON=signoff/ipp_top_compact.common.toml \
  CHECK_SPINE_COMMITTED=doc/spine_pins_compact.txt 'CHECK_EXTRA=$$(CP_OUTLINE_CHECKS)'

checks-compact:
	$(MAKE) --no-print-directory -k checks $(CP_CHECK_SETTINGS)

# The spine pin order of the derivative, written from its final layouts
spine-pins-compact:
	python3 scripts/spine_pins.py --lef $(CP_SLICE_DIR)/ipp_slice.lef --def $(CP_TOP_DIR)/ipp_top.def \
	  --netlist $(CP_TOP_DIR)/ipp_top.v -o doc/spine_pins_compact.txt

# The first die's bad cases, the derivative's bad plans, a wide outline and a
# flat summary with one negative slack
checks-compact-cases:
	$(MAKE) --no-print-directory -k checks-cases check-compact-plan-cases outline-compact-cases \
	  flat-compact-cases $(CP_CHECK_SETTINGS)

outline-compact-cases:
	@status=0; \
	$(call check_case,python3 scripts/check_outline.py tests/cases/checks/outline_wide.def \
	  --aspect $(CP_ASPECT) --area-max $(CP_TOP_AREA)) \
	exit $$status

flat-compact-cases:
	@mkdir -p $(CP_CHECKS)/cases
	@test "$$(grep -c 'setup WNS' $(CP_FLAT)/summary.txt)" = 8 || { echo "checks: no whole flat summary to break"; exit 1; }
	@sed '1s/setup WNS *[0-9.]*/setup WNS -1.0/' $(CP_FLAT)/summary.txt > $(CP_CHECKS)/cases/flat_summary.txt
	@echo "checks: flat timing verdict on $(CP_CHECKS)/cases/flat_summary.txt"
	@$(call flat_verdict,$(CP_CHECKS)/cases/flat_summary.txt); \
	test $$? -eq 1 || { echo "checks: the case above did not fail on its figure"; exit 1; }

# Simulate the final netlists as release 1.2 does: reset, scan, MBIST with
# faults, and the group source test, which release 1.1's slice netlist must
# fail; then the tests of the mends
CP_SIM = build/sim-compact
CP_SIM_SETTINGS = SIM_BUILD=$(CP_SIM) SIM_BENCH_DIR=$(abspath $(CP_SRC)) \
  SLICE_FINAL=$(abspath $(CP_SLICE_DIR))/ipp_slice.v TOP_FINAL=$(abspath $(CP_TOP_DIR))/ipp_top.v \
  SLICE_NETLIST=$(abspath $(CP_SLICE_DIR))/ipp_slice.v TOP_NETLIST=$(abspath $(CP_TOP_DIR))/ipp_top.v \
  TOP_SCAN_NETLIST=$(abspath $(CP_TOP_DIR))/ipp_top.v TOP_TEST=group_source \
  REFUSED_SLICE_NETLIST=$(abspath $(ECO_SLICE))/final/ipp_slice.v

sim-compact: srcfirst-sources
	@$(call srcmac_inputs,$(CP_SLICE_DIR)/ipp_slice.v $(CP_TOP_DIR)/ipp_top.v $(ECO_SLICE)/final/ipp_slice.v)
	@mkdir -p $(CP_SIM)
	sha256sum $(CP_SLICE_DIR)/ipp_slice.v $(CP_TOP_DIR)/ipp_top.v | tee $(CP_SIM)/netlists.sha256
	$(MAKE) --no-print-directory -k sim-x-reset-netlist sim-scan sim-mbist-netlist sim-top-netlist \
	  sim-top-netlist-refused sim-apb-reset-abort-netlist sim-tap-update-netlist $(CP_SIM_SETTINGS)
	sha256sum -c $(CP_SIM)/netlists.sha256

# Prove the shift hold exception on the derivative
proofs-compact:
	@$(call srcmac_inputs,$(CP_TOP_DIR)/ipp_top.v $(CP_TOP_DIR)/ipp_top.spef)
	$(MAKE) --no-print-directory shift-hold-proof shift-hold-proof-bad PROOF_TOP=$(CP_TOP_DIR) \
	  PROOF_SLICE=$(CP_SLICE_DIR) PROOF_BUILD=build/proofs-compact

# Hold buffers of the derivative top by class, as for release 1.1
CP_HOLD = build/hold-trace-compact
CP_HOLD_STAGES = base/3_place base/4_cts base/5_1_grt base/5_2_route base/6_final eco/6_final
hold-trace-compact:
	@$(call srcmac_inputs,$(CP_SLICE_FILES) $(CP_TOP_FILES))
	rm -rf $(CP_HOLD) && mkdir -p $(CP_HOLD)/stages $(CP_HOLD)/timing $(CP_HOLD)/flat
	for stage in $(CP_HOLD_STAGES); do \
	  label=$$(echo $$stage | sed 's|base/||; s|eco/6_final|eco|'); log=$(CP_HOLD)/stages/$$label.log; \
	  HOLD_DB=$(CP_TOP)/orfs/results/asap7/ipp_top/$$stage.odb HOLD_STAGE=$$label HOLD_OUT=$(CP_HOLD)/stages/$$label.txt \
	    $(PNR_EXE) -exit -threads $(HOLD_THREADS) flow/srcfirst/hold_stages.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^hold: ' $$log; \
	done
	for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do for part in $$(seq 0 $$(($(HOLD_PARTS) - 1))); do \
	  name=$$mode.$$corner.$$part; log=$(CP_HOLD)/timing/$$name.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CP_HOLD)/flat \
	    FLAT_TOP_DIR=$(abspath $(CP_TOP_DIR)) FLAT_SLICE_DIR=$(abspath $(CP_SLICE_DIR)) HOLD_OUT=$(CP_HOLD)/timing/$$name.txt \
	    HOLD_PART=$$part HOLD_PARTS=$(HOLD_PARTS) \
	    $(PNR_EXE) -exit -threads $(HOLD_THREADS) flow/srcfirst/hold_buffers.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^hold: .* on a timed' $$log; \
	done; done; done
	python3 scripts/hold_classes.py --def $(CP_TOP_DIR)/ipp_top.def --netlist $(CP_TOP_DIR)/ipp_top.v \
	  --stages $(foreach stage,$(CP_HOLD_STAGES),$(CP_HOLD)/stages/$(notdir $(subst eco/6_final,eco,$(stage))).txt) \
	  --eco-stage eco --eco-log $(CP_TOP)/eco/eco.log --timing $(CP_HOLD)/timing --modes $(HOLD_MODES) --corners $(HOLD_CORNERS) \
	  --table $(CP_HOLD)/hold_buffers.tsv --record runs/hold-buffers-2.0.rst --release "release 2.0" \
	  --generator "make hold-trace-compact" --late-stage "a later change" \
	  --provenance "The stage databases are the derivative's own, from the same build as its final views."

# Hand-off views of release 2.0 in a folder of their own, with the scan
# description, spine pin order and spare lists
.PHONY: handoff-compact handoff-check-compact handoff-lists-compact
CP_HANDOFF = build/handoff-2.0
CP_SPARES = $(CP_HANDOFF)/ipp_slice/ipp_slice_spares.txt $(CP_HANDOFF)/ipp_top/ipp_top_spares.txt
cp_orfs = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/compact/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2)/orfs \
  FLOW_BUILD=$(CURDIR)/$(2) NUM_CORES=$(NUM_CORES_$(1)) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' \
  FLOW_SDC=$(abspath constraints/$(1)/flow.sdc) \
  -o $(CURDIR)/$(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v -o $(CURDIR)/$(2)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc
CP_HANDOFF_SETTINGS = HANDOFF_DIR=$(CP_HANDOFF) HANDOFF_SLICE=$(CP_SLICE_DIR) HANDOFF_TOP=$(CP_TOP_DIR) \
  HANDOFF_LAYOUT_ipp_slice=$(abspath $(CP_SLICE_DIR)) HANDOFF_LAYOUT_ipp_top=$(abspath $(CP_TOP_DIR)) \
  HANDOFF_RESULTS_ipp_slice=$(abspath $(CP_SLICE)/orfs/results/asap7/ipp_slice/base) \
  HANDOFF_RESULTS_ipp_top=$(abspath $(CP_TOP)/orfs/results/asap7/ipp_top/eco) \
  'HANDOFF_ORFS_ipp_slice=$$(call cp_orfs,ipp_slice,$(CP_SLICE))' \
  'HANDOFF_ORFS_ipp_top=$$(call cp_orfs,ipp_top,$(CP_TOP)) FLOW_VARIANT=eco SLICE_VIEWS_DIR=$(abspath $(CP_SLICE_DIR))' \
  'HANDOFF_EXTRA=$(addprefix $(CP_HANDOFF)/,ipp_top.scan spine_pins.txt) $(CP_SPARES)' \
  'HANDOFF_GENERATOR=make handoff-compact (compact_checks.mk)'

handoff-compact:
	@$(call srcmac_inputs,$(CP_SLICE_FILES) $(CP_TOP_FILES))
	$(MAKE) --no-print-directory scan-description spine-pins $(CP_HANDOFF_SETTINGS)
	mkdir -p $(dir $(CP_SPARES))
	python3 scripts/spare_list.py $(CP_SLICE_DIR)/ipp_slice.def -o $(word 1,$(CP_SPARES)) --used --lef $(SPARES_LEFS)
	python3 scripts/spare_list.py $(CP_TOP_DIR)/ipp_top.def -o $(word 2,$(CP_SPARES)) --used --lef $(SPARES_LEFS)
	$(MAKE) --no-print-directory handoff $(CP_HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory -k handoff-check handoff-lists-compact $(CP_HANDOFF_SETTINGS)

# Write the lists again from the handed-off layouts and compare, and hold the
# spine pin order to the committed one
CP_HANDOFF_CHECK = $(CP_HANDOFF)/logs/check-compact
handoff-lists-compact:
	@status=0; mkdir -p $(CP_HANDOFF_CHECK); \
	$(call handoff_check_run,python3 scripts/spine_pins.py --lef $(CP_HANDOFF)/ipp_slice/ipp_slice.lef \
	  --def $(CP_HANDOFF)/ipp_top/ipp_top.def --netlist $(CP_HANDOFF)/ipp_top/ipp_top.v -o $(CP_HANDOFF_CHECK)/spine_pins.txt) \
	$(call handoff_check_run,python3 scripts/scan_description.py $(CP_HANDOFF)/ipp_top/ipp_top.v \
	  $(CP_HANDOFF)/ipp_slice/ipp_slice.v -o $(CP_HANDOFF_CHECK)/ipp_top.scan) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(CP_HANDOFF)/ipp_slice/ipp_slice.def \
	  -o $(CP_HANDOFF_CHECK)/ipp_slice_spares.txt --used --lef $(SPARES_LEFS)) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(CP_HANDOFF)/ipp_top/ipp_top.def \
	  -o $(CP_HANDOFF_CHECK)/ipp_top_spares.txt --used --lef $(SPARES_LEFS)) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(CP_HANDOFF_CHECK)/spine_pins.txt $(CP_HANDOFF)/spine_pins.txt) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) -q $(CP_HANDOFF_CHECK)/ipp_top.scan $(CP_HANDOFF)/ipp_top.scan) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(CP_HANDOFF_CHECK)/ipp_slice_spares.txt $(word 1,$(CP_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(CP_HANDOFF_CHECK)/ipp_top_spares.txt $(word 2,$(CP_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(CP_HANDOFF)/spine_pins.txt doc/spine_pins_compact.txt) \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, the lists of release 2.0"; exit 1; fi; \
	echo "handoff: PASS, the lists of release 2.0"

# Static IR drop maps of the derivative from its whole sign-off runs, drawn
# as the first die's are and scaled to each level's limit
.PHONY: drop-maps-compact drc-seeds-compact drc-windows-compact
drop-maps-compact:
	mkdir -p $(DROP_MAPS)
	python3 scripts/drop_map.py --vdd build/signoff/ipp_top_compact/ir/VDD.voltage.csv \
	  --vss build/signoff/ipp_top_compact/ir/VSS.voltage.csv --limit 1.8 \
	  --size $$(python3 -c "import json; print(*json.load(open('$(CP_TOP)/floorplan/floorplan.json'))['die'][2:])") \
	  --out $(DROP_MAPS)/ipp_top_compact.png
	python3 scripts/drop_map.py --vdd build/signoff/ipp_slice_compact/ir/VDD.voltage.csv \
	  --vss build/signoff/ipp_slice_compact/ir/VSS.voltage.csv --limit 0.6 --step 1.0 \
	  --size $$(python3 -c "import json; print(*json.load(open('$(CP_SLICE)/floorplan/floorplan.json'))['die'][2:])") \
	  --out $(DROP_MAPS)/ipp_slice_compact.png

# drc checks a draw of 10 um windows in each run. The whole runs check the
# default draw; two more seeds of each level run side by side, each with its
# own folder and CP_DRC_CORES cores, one level after the other (make
# drc-seeds-compact; CP_DRC_LEVELS picks the levels), and make
# drc-windows-compact lists the windows of all three draws with their union.
# The die's windows are counted from its outline, as sign-off cuts it.
CP_DRC = build/signoff-drc
CP_DRC_SEEDS = 1 2
CP_DRC_CORES = 7
CP_DRC_LEVELS = ipp_slice_compact ipp_top_compact
cp_windows = $$(python3 -c "import json, math; d = json.load(open('$(1)/floorplan/floorplan.json'))['die']; \
  print(math.ceil((d[2] - d[0]) / 10.0 - 1e-9) * math.ceil((d[3] - d[1]) / 10.0 - 1e-9))")
drc-seeds-compact:
	@mkdir -p $(CP_DRC); status=0; \
	for level in $(CP_DRC_LEVELS); do \
	  for seed in $(CP_DRC_SEEDS); do \
	    ( signoff run signoff/$$level.toml --only drc --seed $$seed --out $(CP_DRC)/$$level-seed$$seed -j $(CP_DRC_CORES) \
	        > $(CP_DRC)/$$level-seed$$seed.log 2>&1; echo $$? > $(CP_DRC)/$$level-seed$$seed.status ) & \
	  done; wait; \
	  for seed in $(CP_DRC_SEEDS); do \
	    grep -h '^SIGNOFF\|drc ' $(CP_DRC)/$$level-seed$$seed.log | tail -3; \
	    test "$$(cat $(CP_DRC)/$$level-seed$$seed.status)" = 0 || { echo "drc: seed $$seed of $$level failed"; status=1; }; \
	  done; \
	done; exit $$status

drc-windows-compact:
	python3 scripts/drc_windows.py build/signoff/ipp_slice_compact/drc \
	  $(foreach seed,$(CP_DRC_SEEDS),$(CP_DRC)/ipp_slice_compact-seed$(seed)/drc) \
	  --total $(call cp_windows,$(CP_SLICE)) --out runs/release-2.0-drc-slice.txt
	python3 scripts/drc_windows.py build/signoff/ipp_top_compact/drc \
	  $(foreach seed,$(CP_DRC_SEEDS),$(CP_DRC)/ipp_top_compact-seed$(seed)/drc) \
	  --total $(call cp_windows,$(CP_TOP)) --out runs/release-2.0-drc-top.txt
