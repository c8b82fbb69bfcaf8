# Release 1.1 checks and hand-off

.PHONY: flat-srcmac checks-srcmac checks-srcmac-cases chains-srcmac chains-srcmac-cases sim-srcmac \
  proofs-srcmac handoff-srcmac handoff-check-srcmac handoff-check-srcmac-cases handoff-lists-srcmac \
  handoff-lists-srcmac-cases

# Layouts of release 1.1. They are only read, and go to the release 1.0
# targets by absolute path, which no rule matches, because eco.mk has rules
# that would start the ECO to make them.
SRCMAC_SLICE_DIR ?= $(ECO_SLICE)/final
SRCMAC_TOP_DIR ?= $(ECO_TOP)/final
SRCMAC_SLICE_RESULTS ?= $(ECO_SLICE)/orfs/results/asap7/ipp_slice/base
SRCMAC_TOP_RESULTS ?= $(ECO_TOP)/orfs/results/asap7/ipp_top/base
SRCMAC_SLICE_ORFS ?= $(call eco_orfs,ipp_slice,$(ECO_SLICE))
SRCMAC_TOP_ORFS ?= $(call eco_orfs,ipp_top,$(ECO_TOP)) SLICE_VIEWS_DIR=$(abspath $(SRCMAC_SLICE_DIR))
SRCMAC_SLICE_FILES = $(addprefix $(SRCMAC_SLICE_DIR)/ipp_slice,.def .v .spef .lef _slow.lib _fast.lib)
SRCMAC_TOP_FILES = $(addprefix $(SRCMAC_TOP_DIR)/ipp_top,.def .v .spef)

# Layouts of release 1.0
SRCMAC_BASE_SLICE = build/ipp_slice/final
SRCMAC_BASE_TOP = build/ipp_top/eco

# Sign-off reports of the ECO
SRCMAC_REPORT_SLICE ?= build/signoff/ipp_slice_$(ECO_NAME)/report.json
SRCMAC_REPORT_TOP ?= build/signoff/ipp_top_$(ECO_NAME)/report.json

# Output folders
SRCMAC_FLAT ?= $(ECO_TOP)/flat
SRCMAC_CHECKS ?= build/checks-$(ECO_NAME)
SRCMAC_SIM ?= build/sim-$(ECO_NAME)
SRCMAC_PROOFS ?= build/proofs-$(ECO_NAME)
SRCMAC_HANDOFF ?= build/handoff-1.1

# Stop at a missing input: $(1) files
srcmac_inputs = for file in $(1); do test -f $$file || { echo "srcmac: FAIL, $$file is missing"; exit 1; }; done

# Compare generated lists but for their titles, which name the files read
SRCMAC_COMPARE = diff -I '[Gg]enerated by scripts/'

# Pass a flat run only with all eight sessions met: $(1) summary
flat_verdict = awk '/^flat: .* setup WNS/ {runs++; \
	    if ($$6 !~ /^-?[0-9.]+$$/ || $$11 !~ /^-?[0-9.]+$$/) {print "flat: FAIL, no slack in: " $$0; bad++} \
	    else if ($$6 < 0 || $$11 < 0) {print "flat: FAIL " $$0; bad++}} \
	  END {if (runs != 8) {print "flat: FAIL, " runs + 0 " runs of 8 in $(1)"; exit 1} \
	    if (bad) exit 1; print "flat: PASS, setup and hold met in all 8 runs"}' $(1)

# Time both levels flat
flat-srcmac:
	@$(call srcmac_inputs,$(SRCMAC_SLICE_FILES) $(SRCMAC_TOP_FILES))
	$(MAKE) --no-print-directory flat FLAT_TOP=$(abspath $(SRCMAC_TOP_DIR))/ipp_top.def \
	  SLICE_VIEWS_DIR=$(abspath $(SRCMAC_SLICE_DIR)) FLAT_OUT=$(SRCMAC_FLAT)

# Run the checks of release 1.0, and hold the chains to those of release
# 1.0, going on after a failure
SRCMAC_CHECK_SETTINGS = CHECK_SLICE=$(SRCMAC_SLICE_DIR)/ipp_slice CHECK_TOP=$(SRCMAC_TOP_DIR)/ipp_top \
  CHECK_SLICE_LEF=$(SRCMAC_SLICE_DIR)/ipp_slice.lef CHECK_SPINE_TOP=$(SRCMAC_TOP_DIR) CHECK_OUT=$(SRCMAC_CHECKS) \
  FLAT_OUT=$(SRCMAC_FLAT) CHECK_IR_TOP=$(SRCMAC_REPORT_TOP) CHECK_IR_SLICE=$(SRCMAC_REPORT_SLICE) \
  'CHECK_SPINE_COMPARE=$$(SRCMAC_COMPARE)'
compare_chains = python3 scripts/compare_chains.py $(1) $(2) \
  --reference $(SRCMAC_BASE_TOP)/ipp_top.v $(SRCMAC_BASE_SLICE)/ipp_slice.v

checks-srcmac:
	$(MAKE) --no-print-directory -k checks chains-srcmac $(SRCMAC_CHECK_SETTINGS)

chains-srcmac:
	@echo "checks: chains of release 1.1 against those of release 1.0"
	@$(call compare_chains,$(SRCMAC_TOP_DIR)/ipp_top.v,$(SRCMAC_SLICE_DIR)/ipp_slice.v)

# Fail the bad cases of release 1.0, a slice whose hundredth scan flop has
# its scan input tied low, a top whose chains 0 and 3 trade their scan pins,
# and a flat summary with one negative slack
SRCMAC_BROKEN_SLICE = $(SRCMAC_CHECKS)/cases/ipp_slice_broken.v
SRCMAC_TRADED_TOP = $(SRCMAC_CHECKS)/cases/ipp_top_traded.v
SRCMAC_BAD_SUMMARY = $(SRCMAC_CHECKS)/cases/flat_summary.txt

checks-srcmac-cases:
	$(MAKE) --no-print-directory -k checks-cases chains-srcmac-cases $(SRCMAC_CHECK_SETTINGS)

chains-srcmac-cases:
	@status=0; mkdir -p $(dir $(SRCMAC_BROKEN_SLICE)); \
	awk '/^ *SDF[HL]x[0-9]*_ASAP7/ {count++; if (count == 100) armed = 1} \
	  armed && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); armed = 0} {print}' \
	  $(SRCMAC_SLICE_DIR)/ipp_slice.v > $(SRCMAC_BROKEN_SLICE); \
	cmp -s $(SRCMAC_SLICE_DIR)/ipp_slice.v $(SRCMAC_BROKEN_SLICE) && { echo "checks: no broken slice netlist"; status=1; }; \
	$(call check_case,$(call compare_chains,$(SRCMAC_TOP_DIR)/ipp_top.v,$(SRCMAC_BROKEN_SLICE))) \
	sed -e 's/scan_in\[0\]/scan_in[swap]/g; s/scan_in\[3\]/scan_in[0]/g; s/scan_in\[swap\]/scan_in[3]/g' \
	  -e 's/scan_out\[0\]/scan_out[swap]/g; s/scan_out\[3\]/scan_out[0]/g; s/scan_out\[swap\]/scan_out[3]/g' \
	  $(SRCMAC_TOP_DIR)/ipp_top.v > $(SRCMAC_TRADED_TOP); \
	cmp -s $(SRCMAC_TOP_DIR)/ipp_top.v $(SRCMAC_TRADED_TOP) && { echo "checks: no traded top netlist"; status=1; }; \
	$(call check_case,$(call compare_chains,$(SRCMAC_TRADED_TOP),$(SRCMAC_SLICE_DIR)/ipp_slice.v)) \
	test "$$(grep -c 'setup WNS' $(SRCMAC_FLAT)/summary.txt)" = 8 || { echo "checks: no whole flat summary to break"; status=1; }; \
	sed '1s/setup WNS *[0-9.]*/setup WNS -1.0/' $(SRCMAC_FLAT)/summary.txt > $(SRCMAC_BAD_SUMMARY); \
	echo "checks: flat timing verdict on $(SRCMAC_BAD_SUMMARY)"; \
	$(call flat_verdict,$(SRCMAC_BAD_SUMMARY)); \
	test $$? -eq 1 || { echo "checks: the case above did not fail on its figure"; status=1; }; \
	exit $$status

# Simulate the final netlists as release 1.0 does, then run the new rule's
# test, which release 1.0's slice netlist must fail. The top bench and its
# cases come from the patched sources, because release 1.0's streams carry
# group source MACs. The netlists' SHA-256 is taken before and checked after.
SRCMAC_SIM_SETTINGS = SIM_BUILD=$(SRCMAC_SIM) SIM_BENCH_DIR=$(abspath $(ECO_SRC)) \
  SLICE_FINAL=$(abspath $(SRCMAC_SLICE_DIR))/ipp_slice.v TOP_FINAL=$(abspath $(SRCMAC_TOP_DIR))/ipp_top.v \
  SLICE_NETLIST=$(abspath $(SRCMAC_SLICE_DIR))/ipp_slice.v TOP_NETLIST=$(abspath $(SRCMAC_TOP_DIR))/ipp_top.v \
  TOP_SCAN_NETLIST=$(abspath $(SRCMAC_TOP_DIR))/ipp_top.v TOP_TEST=group_source \
  REFUSED_SLICE_NETLIST=$(abspath $(SRCMAC_BASE_SLICE))/ipp_slice.v

sim-srcmac: eco-sources
	@$(call srcmac_inputs,$(SRCMAC_SLICE_DIR)/ipp_slice.v $(SRCMAC_TOP_DIR)/ipp_top.v)
	@mkdir -p $(SRCMAC_SIM)
	sha256sum $(SRCMAC_SLICE_DIR)/ipp_slice.v $(SRCMAC_TOP_DIR)/ipp_top.v | tee $(SRCMAC_SIM)/netlists.sha256
	$(MAKE) --no-print-directory -k sim-x-reset-netlist sim-scan sim-mbist-netlist sim-top-netlist \
	  sim-top-netlist-refused $(SRCMAC_SIM_SETTINGS)
	sha256sum -c $(SRCMAC_SIM)/netlists.sha256

# Prove the shift hold exception
proofs-srcmac:
	@$(call srcmac_inputs,$(SRCMAC_TOP_DIR)/ipp_top.v $(SRCMAC_TOP_DIR)/ipp_top.spef)
	$(MAKE) --no-print-directory shift-hold-proof shift-hold-proof-bad PROOF_TOP=$(SRCMAC_TOP_DIR) \
	  PROOF_SLICE=$(SRCMAC_SLICE_DIR) PROOF_BUILD=$(SRCMAC_PROOFS)

# Hand off the views, scan description, spine pin order and spare lists
SRCMAC_SPARES = $(SRCMAC_HANDOFF)/ipp_slice/ipp_slice_spares.txt $(SRCMAC_HANDOFF)/ipp_top/ipp_top_spares.txt
SRCMAC_HANDOFF_SETTINGS = HANDOFF_DIR=$(SRCMAC_HANDOFF) HANDOFF_SLICE=$(SRCMAC_SLICE_DIR) HANDOFF_TOP=$(SRCMAC_TOP_DIR) \
  HANDOFF_LAYOUT_ipp_slice=$(abspath $(SRCMAC_SLICE_DIR)) HANDOFF_LAYOUT_ipp_top=$(abspath $(SRCMAC_TOP_DIR)) \
  HANDOFF_RESULTS_ipp_slice=$(abspath $(SRCMAC_SLICE_RESULTS)) HANDOFF_RESULTS_ipp_top=$(abspath $(SRCMAC_TOP_RESULTS)) \
  'HANDOFF_ORFS_ipp_slice=$$(SRCMAC_SLICE_ORFS)' 'HANDOFF_ORFS_ipp_top=$$(SRCMAC_TOP_ORFS)' \
  'HANDOFF_EXTRA=$(addprefix $(SRCMAC_HANDOFF)/,ipp_top.scan spine_pins.txt) $(SRCMAC_SPARES)' \
  'HANDOFF_GENERATOR=make handoff-srcmac (eco_checks.mk)'

handoff-srcmac:
	@$(call srcmac_inputs,$(SRCMAC_SLICE_FILES) $(SRCMAC_TOP_FILES))
	$(MAKE) --no-print-directory scan-description spine-pins $(SRCMAC_HANDOFF_SETTINGS)
	mkdir -p $(dir $(SRCMAC_SPARES))
	python3 scripts/spare_list.py $(SRCMAC_SLICE_DIR)/ipp_slice.def -o $(word 1,$(SRCMAC_SPARES))
	python3 scripts/spare_list.py $(SRCMAC_TOP_DIR)/ipp_top.def -o $(word 2,$(SRCMAC_SPARES))
	$(MAKE) --no-print-directory handoff $(SRCMAC_HANDOFF_SETTINGS)

# Check the views as release 1.0 does, write the lists again from the
# handed-off layouts and compare, then hold the spine pin order to the
# committed one and the scan description to that of release 1.0
SRCMAC_HANDOFF_CHECK = $(SRCMAC_HANDOFF)/logs/check-srcmac
SRCMAC_BASE_SCAN = $(SRCMAC_HANDOFF_CHECK)/ipp_top_1.0.scan
handoff_copy = $(SRCMAC_HANDOFF)/$(1)/$(1)
handoff_check_run = echo "handoff: $(1)"; $(1) || status=1;

handoff-check-srcmac:
	$(MAKE) --no-print-directory -k handoff-check handoff-lists-srcmac $(SRCMAC_HANDOFF_SETTINGS)

handoff-lists-srcmac:
	@status=0; mkdir -p $(SRCMAC_HANDOFF_CHECK); \
	$(call handoff_check_run,python3 scripts/spine_pins.py --lef $(call handoff_copy,ipp_slice).lef \
	  --def $(call handoff_copy,ipp_top).def --netlist $(call handoff_copy,ipp_top).v -o $(SRCMAC_HANDOFF_CHECK)/spine_pins.txt) \
	$(call handoff_check_run,python3 scripts/scan_description.py $(call handoff_copy,ipp_top).v \
	  $(call handoff_copy,ipp_slice).v -o $(SRCMAC_HANDOFF_CHECK)/ipp_top.scan) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(call handoff_copy,ipp_slice).def \
	  -o $(SRCMAC_HANDOFF_CHECK)/ipp_slice_spares.txt) \
	$(call handoff_check_run,python3 scripts/spare_list.py $(call handoff_copy,ipp_top).def \
	  -o $(SRCMAC_HANDOFF_CHECK)/ipp_top_spares.txt) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SRCMAC_HANDOFF_CHECK)/spine_pins.txt $(SRCMAC_HANDOFF)/spine_pins.txt) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) -q $(SRCMAC_HANDOFF_CHECK)/ipp_top.scan $(SRCMAC_HANDOFF)/ipp_top.scan) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SRCMAC_HANDOFF_CHECK)/ipp_slice_spares.txt $(word 1,$(SRCMAC_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SRCMAC_HANDOFF_CHECK)/ipp_top_spares.txt $(word 2,$(SRCMAC_SPARES))) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) $(SRCMAC_HANDOFF)/spine_pins.txt doc/spine_pins.txt) \
	$(call handoff_check_run,python3 scripts/scan_description.py $(SRCMAC_BASE_TOP)/ipp_top.v $(SRCMAC_BASE_SLICE)/ipp_slice.v \
	  -o $(SRCMAC_BASE_SCAN)) \
	$(call handoff_check_run,$(SRCMAC_COMPARE) -q $(SRCMAC_HANDOFF)/ipp_top.scan $(SRCMAC_BASE_SCAN)) \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, the lists of release 1.1"; exit 1; fi; \
	echo "handoff: PASS, the lists of release 1.1"

# Fail the hand-off cases of release 1.0, a stale spine pin order, a scan
# description with two neighbours in chain 3 swapped, and the spare list of
# release 1.0's slice, which has no spares
SRCMAC_SWAPPED_SCAN = $(SRCMAC_HANDOFF_CHECK)/cases/ipp_top_swapped.scan

handoff-check-srcmac-cases:
	$(MAKE) --no-print-directory -k handoff-cases handoff-check-cases handoff-lists-srcmac-cases $(SRCMAC_HANDOFF_SETTINGS)

handoff-lists-srcmac-cases:
	@status=0; mkdir -p $(dir $(SRCMAC_SWAPPED_SCAN)); \
	awk '$$1 == "element" && $$2 == 3 && $$3 == 2000 {held = $$0; next} {print} \
	  held != "" && $$1 == "element" && $$2 == 3 && $$3 == 2001 {print held; held = ""}' \
	  $(SRCMAC_HANDOFF)/ipp_top.scan > $(SRCMAC_SWAPPED_SCAN); \
	cmp -s $(SRCMAC_HANDOFF)/ipp_top.scan $(SRCMAC_SWAPPED_SCAN) && { echo "handoff: no swapped description"; status=1; }; \
	$(call check_case,$(SRCMAC_COMPARE) $(SRCMAC_HANDOFF)/spine_pins.txt $(CHECK_CASES)/spine_pins_stale.txt) \
	$(call check_case,$(SRCMAC_COMPARE) -q $(SRCMAC_SWAPPED_SCAN) $(SRCMAC_HANDOFF)/ipp_top.scan) \
	$(call check_case,python3 scripts/spare_list.py $(SRCMAC_BASE_SLICE)/ipp_slice.def \
	  -o $(SRCMAC_HANDOFF_CHECK)/cases/ipp_slice_1.0_spares.txt) \
	exit $$status
