# Proofs of timing exceptions and the cell breakdown of the layouts

.PHONY: shift-hold-proof shift-hold-proof-bad cell-breakdown

PROOF_BUILD ?= build/proofs
PROOF_THREADS = 4
PROOF_TOP ?= build/ipp_top/eco
PROOF_SLICE ?= $(SLICE_VIEWS_DIR)
PROOF_SDC_FILE ?= constraints/ipp_top/shift.sdc
# The inputs are only read: none of them is named as a prerequisite, because
# the main Makefile has rules that would rebuild a layout to make them
PROOF_INPUTS = $(PROOF_TOP)/ipp_top.v $(PROOF_TOP)/ipp_top.spef \
  $(PROOF_SLICE)/ipp_slice_slow.lib $(PROOF_SLICE)/ipp_slice_fast.lib
proof_inputs = for file in $(PROOF_INPUTS); do \
	  test -f $$file || { echo "proof: FAIL, $$file is missing"; exit 1; }; done

# List the shift-mode hold paths from clk to pclk without their exception:
# $(1) netlist, $(2) SPEF, $(3) corner, $(4) path list
define shift_hold_paths
	mkdir -p $(dir $(4))
	PLATFORM_DIR=$(PLATFORM_DIR) PROOF_CORNER=$(3) PROOF_NETLIST=$(1) PROOF_SPEF=$(2) \
	  PROOF_SLICE_DIR=$(PROOF_SLICE) PROOF_SDC=$(PROOF_SDC_FILE) PROOF_OUT=$(4) \
	  $(PNR_EXE) -exit -threads $(PROOF_THREADS) flow/shift_hold_proof.tcl > $(4:.txt=.log) 2>&1 \
	  || { tail -20 $(4:.txt=.log); exit 1; }
	grep '^proof: ' $(4:.txt=.log)
endef

# Every such path must end at an input that scan_en deselects
shift-hold-proof:
	@$(proof_inputs)
	$(call shift_hold_paths,$(PROOF_TOP)/ipp_top.v,$(PROOF_TOP)/ipp_top.spef,slow,$(PROOF_BUILD)/shift_hold/slow.paths.txt)
	$(call shift_hold_paths,$(PROOF_TOP)/ipp_top.v,$(PROOF_TOP)/ipp_top.spef,fast,$(PROOF_BUILD)/shift_hold/fast.paths.txt)
	python3 scripts/check_shift_hold.py $(PROOF_TOP)/ipp_top.v $(PROOF_BUILD)/shift_hold/slow.paths.txt \
	  $(PROOF_BUILD)/shift_hold/fast.paths.txt

# The same on a copy of the netlist whose worst endpoint has its scan enable
# tied low, which must fail on that endpoint alone, then the small cases of
# tests/cases/proofs, each with the status it must end with
PROOF_BAD = $(PROOF_BUILD)/shift_hold_bad
PROOF_CASES = tests/cases/proofs
shift-hold-proof-bad:
	@$(proof_inputs)
	$(call shift_hold_paths,$(PROOF_TOP)/ipp_top.v,$(PROOF_TOP)/ipp_top.spef,fast,$(PROOF_BAD)/good.paths.txt)
	python3 scripts/tie_scan_enable.py $(PROOF_TOP)/ipp_top.v $(PROOF_BAD)/ipp_top.v --paths $(PROOF_BAD)/good.paths.txt
	$(call shift_hold_paths,$(PROOF_BAD)/ipp_top.v,$(PROOF_TOP)/ipp_top.spef,fast,$(PROOF_BAD)/fast.paths.txt)
	@status=0; \
	python3 scripts/check_shift_hold.py --quiet $(PROOF_BAD)/ipp_top.v $(PROOF_BAD)/fast.paths.txt \
	  > $(PROOF_BAD)/check.log; code=$$?; cat $(PROOF_BAD)/check.log; test $$code -eq 1 || status=1; \
	test "$$(grep -c '^shift_hold: FAIL [^,]' $(PROOF_BAD)/check.log)" = 1 || status=1; \
	grep -q '^shift_hold: FAIL .*SE is tied to' $(PROOF_BAD)/check.log || status=1; \
	for case in pass:0 bad:1 empty:1; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  echo "proof: case $$name must end with status $$expected"; \
	  python3 scripts/check_shift_hold.py --quiet $(PROOF_CASES)/shift_small.v $(PROOF_CASES)/shift_$$name.paths.txt; \
	  test $$? -eq $$expected || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "proof: FAIL, a bad input did not fail as it must"; exit 1; fi; \
	echo "proof: PASS, every bad input failed as it must"

# Cells that layout added to each level, by purpose
cell-breakdown:
	python3 scripts/cell_breakdown.py ipp_top ipp_slice --out $(PROOF_BUILD)/cells/breakdown.txt
