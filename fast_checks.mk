# Release 2.1 checks, simulations, hold trace and hand-off

.PHONY: flat-fast checks-fast checks-fast-cases outline-fast-cases flat-fast-cases sim-fast proofs-fast \
  hold-trace-fast spine-pins-fast handoff-fast handoff-lists-fast drop-maps-fast drc-seeds-fast drc-windows-fast

FT_SLICE = build/ipp_slice_fast
FT_TOP = build/ipp_top_fast
FT_SLICE_DIR = $(FT_SLICE)/final
FT_TOP_DIR = $(FT_TOP)/eco
FT_FLAT = $(FT_TOP)/flat
FT_CHECKS = build/checks-fast
FT_REPORT_SLICE = build/signoff/ipp_slice_fast/report.json
FT_REPORT_TOP = build/signoff/ipp_top_fast/report.json
FT_SLICE_FILES = $(addprefix $(FT_SLICE_DIR)/ipp_slice,.def .v .spef .lef _slow.lib _fast.lib)
FT_TOP_FILES = $(addprefix $(FT_TOP_DIR)/ipp_top,.def .v .spef)

# Time both levels flat in every mode at both corners, on the grade's
# constraints
flat-fast: fast-flat-root
	@$(call srcmac_inputs,$(FT_SLICE_FILES) $(FT_TOP_FILES))
	$(MAKE) --no-print-directory flat FLAT_TOP=$(abspath $(FT_TOP_DIR))/ipp_top.def \
	  SLICE_VIEWS_DIR=$(abspath $(FT_SLICE_DIR)) FLAT_OUT=$(FT_FLAT) FLAT_ROOT=$(FT_FLAT_ROOT) FLAT_SCRIPT=flow/fast/flat_timing.tcl

# The checks of release 2.0 on the grade's layouts, with release 2.0's
# outlines and the grade's feed points and constraints
FT_OUTLINE_CHECKS = $(call check_run,python3 scripts/check_outline.py $(FT_TOP_DIR)/ipp_top.def \
  --aspect $(CP_ASPECT) --area-max $(CP_TOP_AREA)) \
  $(call check_run,python3 scripts/check_outline.py $(FT_SLICE_DIR)/ipp_slice.def --area-max $(CP_SLICE_AREA))
FT_CHECK_SETTINGS = CHECK_SLICE=$(FT_SLICE_DIR)/ipp_slice CHECK_TOP=$(FT_TOP_DIR)/ipp_top \
  CHECK_SLICE_LEF=$(FT_SLICE_DIR)/ipp_slice.lef CHECK_SPINE_TOP=$(FT_TOP_DIR) CHECK_OUT=$(FT_CHECKS) \
  FLAT_OUT=$(FT_FLAT) CHECK_IR_TOP=$(FT_REPORT_TOP) CHECK_IR_SLICE=$(FT_REPORT_SLICE) CHECK_IR_POWER=$(PF_OUT)/power.json \
  CHECK_PLAN=$(FT_SLICE)/floorplan CHECK_PLACED=$(FT_SLICE)/place CHECK_FLOW_CONFIG=flow/fast/ipp_slice/config.mk \
  CHECK_SOURCES=$(FT_TOP)/floorplan/supply_sources.toml CHECK_COMMON=signoff/ipp_top_fast.common.toml \
  CHECK_SPINE_COMMITTED=doc/spine_pins_fast.txt 'CHECK_EXTRA=$$(FT_OUTLINE_CHECKS)'

checks-fast:
	$(MAKE) --no-print-directory -k checks $(FT_CHECK_SETTINGS)

# The bad cases of release 2.0's checks, and a flat summary with one
# negative slack
checks-fast-cases:
	$(MAKE) --no-print-directory -k checks-cases outline-compact-cases flat-fast-cases power-fast-cases $(FT_CHECK_SETTINGS)

flat-fast-cases:
	@mkdir -p $(FT_CHECKS)/cases
	@test "$$(grep -c 'setup WNS' $(FT_FLAT)/summary.txt)" = 8 || { echo "checks: no whole flat summary to break"; exit 1; }
	@sed '1s/setup WNS *[0-9.]*/setup WNS -1.0/' $(FT_FLAT)/summary.txt > $(FT_CHECKS)/cases/flat_summary.txt
	@echo "checks: flat timing verdict on $(FT_CHECKS)/cases/flat_summary.txt"
	@$(call flat_verdict,$(FT_CHECKS)/cases/flat_summary.txt); \
	test $$? -eq 1 || { echo "checks: the case above did not fail on its figure"; exit 1; }

# Simulate the final netlists as release 2.0 does, with the core clock at
# the grade's period: reset, scan, MBIST with faults, the group source
# test, which release 1.1's slice netlist must fail, and the tests of the
# mends
FT_SIM = build/sim-fast
FT_SIM_SETTINGS = SIM_BUILD=$(FT_SIM) SIM_BENCH_DIR=$(abspath $(CP_SRC)) SIM_PERIOD_NS=$(FT_PERIOD_NS) \
  SLICE_FINAL=$(abspath $(FT_SLICE_DIR))/ipp_slice.v TOP_FINAL=$(abspath $(FT_TOP_DIR))/ipp_top.v \
  SLICE_NETLIST=$(abspath $(FT_SLICE_DIR))/ipp_slice.v TOP_NETLIST=$(abspath $(FT_TOP_DIR))/ipp_top.v \
  TOP_SCAN_NETLIST=$(abspath $(FT_TOP_DIR))/ipp_top.v TOP_TEST=group_source \
  REFUSED_SLICE_NETLIST=$(abspath $(ECO_SLICE))/final/ipp_slice.v

sim-fast: srcfirst-sources
	@$(call srcmac_inputs,$(FT_SLICE_DIR)/ipp_slice.v $(FT_TOP_DIR)/ipp_top.v $(ECO_SLICE)/final/ipp_slice.v)
	@mkdir -p $(FT_SIM)
	sha256sum $(FT_SLICE_DIR)/ipp_slice.v $(FT_TOP_DIR)/ipp_top.v | tee $(FT_SIM)/netlists.sha256
	$(MAKE) --no-print-directory -k sim-x-reset-netlist sim-scan sim-mbist-netlist sim-top-netlist \
	  sim-top-netlist-refused sim-apb-reset-abort-netlist sim-tap-update-netlist $(FT_SIM_SETTINGS)
	sha256sum -c $(FT_SIM)/netlists.sha256

# Prove the shift hold exception on the grade, with its constraints
proofs-fast:
	@$(call srcmac_inputs,$(FT_TOP_DIR)/ipp_top.v $(FT_TOP_DIR)/ipp_top.spef)
	$(MAKE) --no-print-directory shift-hold-proof shift-hold-proof-bad PROOF_TOP=$(FT_TOP_DIR) \
	  PROOF_SLICE=$(FT_SLICE_DIR) PROOF_BUILD=build/proofs-fast PROOF_SDC_FILE=constraints/fast/ipp_top/shift.sdc

# Hold buffers of the grade's top by class, as for release 2.0. The flat
# sessions read the top's constraints from the flat root, as flat timing does.
FT_HOLD = build/hold-trace-fast
FT_HOLD_STAGES = base/3_place base/4_cts base/5_1_grt base/5_2_route base/6_final eco/6_final
hold-trace-fast: fast-flat-root
	@$(call srcmac_inputs,$(FT_SLICE_FILES) $(FT_TOP_FILES))
	rm -rf $(FT_HOLD) && mkdir -p $(FT_HOLD)/stages $(FT_HOLD)/timing $(FT_HOLD)/flat
	for stage in $(FT_HOLD_STAGES); do \
	  label=$$(echo $$stage | sed 's|base/||; s|eco/6_final|eco|'); log=$(FT_HOLD)/stages/$$label.log; \
	  HOLD_DB=$(FT_TOP)/orfs/results/asap7/ipp_top/$$stage.odb HOLD_STAGE=$$label HOLD_OUT=$(FT_HOLD)/stages/$$label.txt \
	    $(PNR_EXE) -exit -threads $(HOLD_THREADS) flow/srcfirst/hold_stages.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^hold: ' $$log; \
	done
	for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do for part in $$(seq 0 $$(($(HOLD_PARTS) - 1))); do \
	  name=$$mode.$$corner.$$part; log=$(CURDIR)/$(FT_HOLD)/timing/$$name.log; \
	  ( cd $(FT_FLAT_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_OUT=$(CURDIR)/$(FT_HOLD)/flat FLAT_TOP_DIR=$(abspath $(FT_TOP_DIR)) FLAT_SLICE_DIR=$(abspath $(FT_SLICE_DIR)) \
	    HOLD_OUT=$(CURDIR)/$(FT_HOLD)/timing/$$name.txt HOLD_PART=$$part HOLD_PARTS=$(HOLD_PARTS) \
	    $(PNR_EXE) -exit -threads $(HOLD_THREADS) flow/srcfirst/hold_buffers.tcl ) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^hold: .* on a timed' $$log; \
	done; done; done
	python3 scripts/hold_classes.py --def $(FT_TOP_DIR)/ipp_top.def --netlist $(FT_TOP_DIR)/ipp_top.v \
	  --stages $(foreach stage,$(FT_HOLD_STAGES),$(FT_HOLD)/stages/$(notdir $(subst eco/6_final,eco,$(stage))).txt) \
	  --eco-stage eco --eco-log $(FT_TOP)/eco/eco.log --timing $(FT_HOLD)/timing --modes $(HOLD_MODES) --corners $(HOLD_CORNERS) \
	  --table $(FT_HOLD)/hold_buffers.tsv --record runs/hold-buffers-2.1.rst --release "release 2.1" \
	  --generator "make hold-trace-fast" --late-stage "a later change" \
	  --provenance "The stage databases are the grade's own, from the same build as its final views."

# The far port paths of slices 3 and 7, flat in the functional mode at both
# corners
.PHONY: far-ports-fast
far-ports-fast: fast-flat-root
	@$(call srcmac_inputs,$(FT_SLICE_FILES) $(FT_TOP_FILES))
	@mkdir -p $(FT_FLAT)/far; for corner in slow fast; do \
	  log=$(CURDIR)/$(FT_FLAT)/far/far_ports.$$corner.log; \
	  ( cd $(FT_FLAT_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=func FLAT_CORNER=$$corner \
	    FLAT_OUT=$(CURDIR)/$(FT_FLAT)/far FLAT_TOP_DIR=$(abspath $(FT_TOP_DIR)) FLAT_SLICE_DIR=$(abspath $(FT_SLICE_DIR)) \
	    $(PNR_EXE) -exit -threads 4 $(CURDIR)/flow/fast/far_ports.tcl ) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test "$$(grep -c '^far: ' $$log)" = 4 || { echo "far: FAIL, no figures in $$log"; exit 1; }; \
	  grep '^far: ' $$log | sed "s/^far: /far: $$corner /"; \
	done

# Routed 64-byte traffic at the grade's rate on its final netlists
.PHONY: routed64-fast
routed64-fast:
	$(MAKE) --no-print-directory sim-routed64-netlist ROUTED64_SLICE_NETLIST=$(FT_SLICE_DIR)/ipp_slice.v \
	  ROUTED64_TOP_NETLIST=$(FT_TOP_DIR)/ipp_top.v

# The spine pin order of the grade, written from its final layouts. The pins
# and their order are release 2.0's; the nets that reach them are the
# grade's own.
spine-pins-fast:
	python3 scripts/spine_pins.py --lef $(FT_SLICE_DIR)/ipp_slice.lef --def $(FT_TOP_DIR)/ipp_top.def \
	  --netlist $(FT_TOP_DIR)/ipp_top.v -o doc/spine_pins_fast.txt

# Hand-off views of release 2.1 in a folder of their own, with the scan
# description, spine pin order and spare lists
FT_HANDOFF = build/handoff-2.1
FT_SPARES = $(FT_HANDOFF)/ipp_slice/ipp_slice_spares.txt $(FT_HANDOFF)/ipp_top/ipp_top_spares.txt
ft_orfs = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/fast/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2)/orfs \
  FLOW_BUILD=$(CURDIR)/$(2) NUM_CORES=$(NUM_CORES_$(1)) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' \
  FLOW_SDC=$(abspath constraints/fast/$(1)/flow.sdc) \
  -o $(CURDIR)/$(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v -o $(CURDIR)/$(2)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc
FT_HANDOFF_SETTINGS = HANDOFF_DIR=$(FT_HANDOFF) HANDOFF_SLICE=$(FT_SLICE_DIR) HANDOFF_TOP=$(FT_TOP_DIR) \
  HANDOFF_CONSTRAINTS=constraints/fast HANDOFF_SCAN_CONSTRAINTS=constraints/fast/ipp_top \
  HANDOFF_LAYOUT_ipp_slice=$(abspath $(FT_SLICE_DIR)) HANDOFF_LAYOUT_ipp_top=$(abspath $(FT_TOP_DIR)) \
  HANDOFF_RESULTS_ipp_slice=$(abspath $(FT_SLICE)/orfs/results/asap7/ipp_slice/base) \
  HANDOFF_RESULTS_ipp_top=$(abspath $(FT_TOP)/orfs/results/asap7/ipp_top/eco) \
  'HANDOFF_ORFS_ipp_slice=$$(call ft_orfs,ipp_slice,$(FT_SLICE))' \
  'HANDOFF_ORFS_ipp_top=$$(call ft_orfs,ipp_top,$(FT_TOP)) FLOW_VARIANT=eco SLICE_VIEWS_DIR=$(abspath $(FT_SLICE_DIR))' \
  'HANDOFF_EXTRA=$(addprefix $(FT_HANDOFF)/,ipp_top.scan spine_pins.txt) $(FT_SPARES)' \
  'HANDOFF_GENERATOR=make handoff-fast (fast_checks.mk)'

handoff-fast:
	@$(call srcmac_inputs,$(FT_SLICE_FILES) $(FT_TOP_FILES))
	$(MAKE) --no-print-directory scan-description spine-pins $(FT_HANDOFF_SETTINGS)
	mkdir -p $(dir $(FT_SPARES))
	python3 scripts/spare_list.py $(FT_SLICE_DIR)/ipp_slice.def -o $(word 1,$(FT_SPARES)) --used --lef $(SPARES_LEFS)
	python3 scripts/spare_list.py $(FT_TOP_DIR)/ipp_top.def -o $(word 2,$(FT_SPARES)) --used --lef $(SPARES_LEFS)
	$(MAKE) --no-print-directory handoff $(FT_HANDOFF_SETTINGS)
	$(MAKE) --no-print-directory -k handoff-check handoff-lists-fast $(FT_HANDOFF_SETTINGS)

# Write the lists again from the handed-off layouts and compare, and hold the
# spine pin order to the committed one
FT_HANDOFF_CHECK = $(FT_HANDOFF)/logs/check-fast
handoff-lists-fast:
	@status=0; mkdir -p $(FT_HANDOFF_CHECK); \
	$(call handoff_check_run,python3 scripts/spine_pins.py --lef $(FT_HANDOFF)/ipp_slice/ipp_slice.lef \
	  --def $(FT_HANDOFF)/ipp_top/ipp_top.def --netlist $(FT_HANDOFF)/ipp_top/ipp_top.v -o $(FT_HANDOFF_CHECK)/spine_pins.txt) \
	$(call handoff_check_run,python3 scripts/scan_description.py $(FT_HANDOFF)/ipp_top/ipp_top.v \
	  $(FT_HANDOFF)/ipp_slice/ipp_slice.v -o $(FT_HANDOFF_CHECK)/ipp_top.scan --constraints constraints/fast/ipp_top) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(FT_HANDOFF)/ipp_slice/ipp_slice.def \
	  -o $(FT_HANDOFF_CHECK)/ipp_slice_spares.txt --used --lef $(SPARES_LEFS)) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(FT_HANDOFF)/ipp_top/ipp_top.def \
	  -o $(FT_HANDOFF_CHECK)/ipp_top_spares.txt --used --lef $(SPARES_LEFS)) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(FT_HANDOFF_CHECK)/spine_pins.txt $(FT_HANDOFF)/spine_pins.txt) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) -q $(FT_HANDOFF_CHECK)/ipp_top.scan $(FT_HANDOFF)/ipp_top.scan) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(FT_HANDOFF_CHECK)/ipp_slice_spares.txt $(word 1,$(FT_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(FT_HANDOFF_CHECK)/ipp_top_spares.txt $(word 2,$(FT_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(FT_HANDOFF)/spine_pins.txt doc/spine_pins_fast.txt) \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, the lists of release 2.1"; exit 1; fi; \
	echo "handoff: PASS, the lists of release 2.1"

# Static IR drop maps of the grade from its whole sign-off runs
drop-maps-fast:
	mkdir -p $(DROP_MAPS)
	python3 scripts/drop_map.py --vdd build/signoff/ipp_top_fast/ir/VDD.voltage.csv \
	  --vss build/signoff/ipp_top_fast/ir/VSS.voltage.csv --limit 1.8 \
	  --size $$(python3 -c "import json; print(*json.load(open('$(FT_TOP)/floorplan/floorplan.json'))['die'][2:])") \
	  --out $(DROP_MAPS)/ipp_top_fast.png
	python3 scripts/drop_map.py --vdd build/signoff/ipp_slice_fast/ir/VDD.voltage.csv \
	  --vss build/signoff/ipp_slice_fast/ir/VSS.voltage.csv --limit 0.6 --step 1.0 \
	  --size $$(python3 -c "import json; print(*json.load(open('$(FT_SLICE)/floorplan/floorplan.json'))['die'][2:])") \
	  --out $(DROP_MAPS)/ipp_slice_fast.png

# drc on two more seeds of each level, as for release 2.0, and the windows
# of all three draws
FT_DRC_LEVELS ?= ipp_slice_fast ipp_top_fast
drc-seeds-fast:
	$(MAKE) --no-print-directory drc-seeds-compact CP_DRC_LEVELS="$(FT_DRC_LEVELS)"

drc-windows-fast:
	python3 scripts/drc_windows.py build/signoff/ipp_slice_fast/drc \
	  $(foreach seed,$(CP_DRC_SEEDS),$(CP_DRC)/ipp_slice_fast-seed$(seed)/drc) \
	  --total $(call cp_windows,$(FT_SLICE)) --out runs/release-2.1-drc-slice.txt
	python3 scripts/drc_windows.py build/signoff/ipp_top_fast/drc \
	  $(foreach seed,$(CP_DRC_SEEDS),$(CP_DRC)/ipp_top_fast-seed$(seed)/drc) \
	  --total $(call cp_windows,$(FT_TOP)) --out runs/release-2.1-drc-top.txt
